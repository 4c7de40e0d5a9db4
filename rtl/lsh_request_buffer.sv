// Partition request buffer

module lsh_request_buffer #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clearing_next,
  input  logic         req_valid,
  input  logic [255:0] req_desc,
  input  logic [9:0]   req_id,
  input  logic         req_insert,
  output logic         req_ready,
  output logic         head_valid,
  output logic [255:0] head_desc,
  output logic [9:0]   head_id,
  output logic         head_insert,
  input  logic         head_pop
);

  localparam int ENTRY_BITS = 267;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]      write_select_q;
  logic [DEPTH-1:0]      read_select_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic [DEPTH-1:0]      entry_insert;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic                  push;
  logic [ENTRY_BITS-2:0] selected [DEPTH];
  logic [ENTRY_BITS-2:0] head_entry;

  assign push = req_valid & req_ready;

  // Store whole requests
  // Each entry is clocked through its own gate, so the request pins drive
  // the flops directly with no load-enable multiplexer in front.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_select_q[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= {req_insert, req_id, req_desc};
    end

    assign selected[e] = entry_q[ENTRY_BITS-2:0] & {(ENTRY_BITS - 1){read_select_q[e]}};
    assign entry_insert[e] = entry_q[266];
  end

  // Select the head entry
  always_comb begin
    head_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_entry = head_entry | selected[e];
    end
  end

  // Look up the head's kind through a small binary index
  // The one-hot select is loaded by the whole entry width, and the kind
  // steers the walker's read and write decisions in the same cycle.
  assign head_insert = entry_insert[read_index_q];
  assign head_id = head_entry[265:256];
  assign head_desc = head_entry[255:0];
  assign head_valid = count_q != '0;

  // Track occupancy
  assign count_next = count_q + COUNT_BITS'(push) - COUNT_BITS'(head_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_q <= DEPTH'(1);
      read_select_q <= DEPTH'(1);
      read_index_q <= '0;
      count_q <= '0;
      req_ready <= 1'b0;
    end else begin
      if (push) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      if (head_pop) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
        read_index_q <= (read_index_q == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index_q + 1'b1;
      end
      count_q <= count_next;
      req_ready <= !clearing_next && count_next != COUNT_BITS'(DEPTH);
    end
  end

endmodule
