// FIFO with multi-entry ports

module lsh_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0]                   in_count,
  input  logic [WIDTH-1:0]             in_data0,
  input  logic [WIDTH-1:0]             in_data1,
  input  logic [WIDTH-1:0]             in_data2,
  input  logic [1:0]                   out_count,
  output logic [WIDTH-1:0]             out_data0,
  output logic [WIDTH-1:0]             out_data1,
  output logic [$clog2(DEPTH+1)-1:0]   level
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int LEVEL_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   entry_q [DEPTH];
  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   read_ptr_q;
  logic [LEVEL_W-1:0] level_q;
  logic [PTR_W-1:0]   write_next_ptr;
  logic [PTR_W-1:0]   write_third_ptr;
  logic [PTR_W-1:0]   read_next_ptr;
  logic [PTR_W-1:0]   read_third_ptr;
  logic [PTR_W-1:0]   read_fourth_ptr;
  logic [WIDTH-1:0]   head0_q;
  logic [WIDTH-1:0]   head1_q;
  logic [WIDTH-1:0]   after_write [4];

  // Advance a pointer by up to three entries with wrap
  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr, input logic [1:0] step);
    logic [PTR_W+1:0] sum;
    sum = {2'b00, ptr} + {{PTR_W{1'b0}}, step};
    if (sum >= (PTR_W+2)'(DEPTH)) begin
      sum = sum - (PTR_W+2)'(DEPTH);
    end
    return sum[PTR_W-1:0];
  endfunction

  // Locate the following entries on each side
  assign write_next_ptr = advance(write_ptr_q, 2'd1);
  assign write_third_ptr = advance(write_ptr_q, 2'd2);
  assign read_next_ptr = advance(read_ptr_q, 2'd1);
  assign read_third_ptr = advance(read_ptr_q, 2'd2);
  assign read_fourth_ptr = advance(read_ptr_q, 2'd3);

  // Overlay this cycle's writes on the four oldest slots
  function automatic logic [WIDTH-1:0] overlay(input logic [PTR_W-1:0] slot, input logic [WIDTH-1:0] stored);
    logic [WIDTH-1:0] value;
    value = stored;
    if (in_count != 2'd0 && write_ptr_q == slot) begin
      value = in_data0;
    end else if (in_count >= 2'd2 && write_next_ptr == slot) begin
      value = in_data1;
    end else if (in_count == 2'd3 && write_third_ptr == slot) begin
      value = in_data2;
    end
    return value;
  endfunction

  assign after_write[0] = overlay(read_ptr_q, head0_q);
  assign after_write[1] = overlay(read_next_ptr, head1_q);
  assign after_write[2] = overlay(read_third_ptr, entry_q[read_third_ptr]);
  assign after_write[3] = overlay(read_fourth_ptr, entry_q[read_fourth_ptr]);

  // Write up to three entries in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (in_count != 2'd0 && write_ptr_q == PTR_W'(i)) begin
          entry_q[i] <= in_data0;
        end else if (in_count >= 2'd2 && write_next_ptr == PTR_W'(i)) begin
          entry_q[i] <= in_data1;
        end else if (in_count == 2'd3 && write_third_ptr == PTR_W'(i)) begin
          entry_q[i] <= in_data2;
        end
      end
    end
  end

  // Update pointers and level
  // The read count arrives late, so every outcome is prepared first and the count only selects.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      level_q <= '0;
    end else begin
      write_ptr_q <= advance(write_ptr_q, in_count);
      case (out_count)
        2'd0: begin
          read_ptr_q <= read_ptr_q;
          level_q <= level_q + LEVEL_W'(in_count);
        end
        2'd1: begin
          read_ptr_q <= read_next_ptr;
          level_q <= level_q + LEVEL_W'(in_count) - LEVEL_W'(1);
        end
        2'd2: begin
          read_ptr_q <= read_third_ptr;
          level_q <= level_q + LEVEL_W'(in_count) - LEVEL_W'(2);
        end
        default: begin
          read_ptr_q <= read_fourth_ptr;
          level_q <= level_q + LEVEL_W'(in_count) - LEVEL_W'(3);
        end
      endcase
    end
  end

  // Keep copies of the two oldest entries
  // They always equal the array slots at the read pointer, so readers see a flop instead of a
  // 16-way multiplexer. Reads of up to two entries a cycle are supported.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head0_q <= '0;
      head1_q <= '0;
    end else begin
      case (out_count)
        2'd0: begin
          head0_q <= after_write[0];
          head1_q <= after_write[1];
        end
        2'd1: begin
          head0_q <= after_write[1];
          head1_q <= after_write[2];
        end
        default: begin
          head0_q <= after_write[2];
          head1_q <= after_write[3];
        end
      endcase
    end
  end

  // Show the two oldest entries
  assign out_data0 = head0_q;
  assign out_data1 = head1_q;
  assign level = level_q;

endmodule
