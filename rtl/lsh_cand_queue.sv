// Merge input queue

module lsh_cand_queue #(
  parameter int DEPTH = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cand_valid,
  input  logic [9:0] cand_id0,
  input  logic [9:0] cand_id1,
  input  logic [1:0] cand_count,
  input  logic       cand_last,
  input  logic       cand_truncated,
  output logic       cand_ready,
  output logic       head_valid,
  output logic       head_empty,
  output logic [9:0] head_id,
  output logic       head_last,
  output logic       head_truncated,
  output logic       second_valid,
  output logic [9:0] second_id,
  output logic       second_last,
  output logic       second_truncated,
  input  logic [1:0] take_count
);

  localparam int LEVEL_W = $clog2(DEPTH + 1);

  // Pack ID, empty marker, last and truncated flags
  localparam int ENTRY_W = 13;

  logic               arrive;
  logic               beat_single;
  logic [1:0]         arrive_count;
  logic [ENTRY_W-1:0] arrive_first;
  logic [ENTRY_W-1:0] arrive_second;
  logic [ENTRY_W-1:0] head_entry;
  logic [ENTRY_W-1:0] second_entry;
  logic [LEVEL_W-1:0] level;
  logic [LEVEL_W:0]   level_after_arrival;
  logic               ready_q;

  // Take a beat while ready
  assign arrive = cand_valid & ready_q;

  // Split the beat into one entry per ID
  assign beat_single = cand_count != 2'd2;
  assign arrive_count = arrive ? {~beat_single, beat_single} : 2'd0;
  assign arrive_first = {cand_id0, cand_count == 2'd0, cand_last & beat_single, cand_truncated & beat_single};
  assign arrive_second = {cand_id1, 1'b0, cand_last, cand_truncated};

  // Hold the IDs in arrival order
  lsh_fifo #(
    .WIDTH(ENTRY_W),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_count  (arrive_count),
    .in_data0  (arrive_first),
    .in_data1  (arrive_second),
    .in_data2  (arrive_second),
    .out_count (take_count),
    .out_data0 (head_entry),
    .out_data1 (second_entry),
    .level     (level)
  );

  // Offer ready only with room for a full beat next cycle
  // Entries taken this cycle are ignored here to keep the merge's selection out of this path.
  assign level_after_arrival = {1'b0, level} + (LEVEL_W + 1)'(arrive_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= level_after_arrival <= (LEVEL_W + 1)'(DEPTH - 2);
    end
  end

  assign cand_ready = ready_q;

  // Unpack the two oldest entries
  assign head_valid = level != '0;
  assign head_id = head_entry[12:3];
  assign head_empty = head_entry[2];
  assign head_last = head_entry[1];
  assign head_truncated = head_entry[0];

  assign second_valid = level > LEVEL_W'(1);
  assign second_id = second_entry[12:3];
  assign second_last = second_entry[1];
  assign second_truncated = second_entry[0];

endmodule
