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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      level_q <= '0;
    end else begin
      write_ptr_q <= advance(write_ptr_q, in_count);
      read_ptr_q <= advance(read_ptr_q, out_count);
      level_q <= level_q + LEVEL_W'(in_count) - LEVEL_W'(out_count);
    end
  end

  // Show the two oldest entries
  assign out_data0 = entry_q[read_ptr_q];
  assign out_data1 = entry_q[read_next_ptr];
  assign level = level_q;

endmodule
