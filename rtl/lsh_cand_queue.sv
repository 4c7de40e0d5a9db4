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

  // DEPTH must be a power of two, so that the pointers wrap by themselves.
  localparam int PTR_W = $clog2(DEPTH);
  localparam int LEVEL_W = $clog2(DEPTH + 1);

  // Pack ID, empty marker, last and truncated flags
  localparam int ENTRY_W = 13;

  logic [ENTRY_W-1:0] entry_q [DEPTH];
  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   third_ptr_q;
  logic [PTR_W-1:0]   fourth_ptr_q;
  logic [LEVEL_W-1:0] level_q;
  logic               ready_q;
  logic [ENTRY_W-1:0] head_q;
  logic [ENTRY_W-1:0] second_q;
  logic               head_valid_q;
  logic               second_valid_q;

  logic               arrive;
  logic               beat_single;
  logic [1:0]         arrive_count;
  logic [ENTRY_W-1:0] arrive_first;
  logic [ENTRY_W-1:0] arrive_second;
  logic [LEVEL_W:0]   level_after_arrival;
  logic [3:0][ENTRY_W-1:0] ahead;

  // Take a beat while ready
  assign arrive = cand_valid & ready_q;

  // Split the beat into one entry per ID
  assign beat_single = cand_count != 2'd2;
  assign arrive_count = arrive ? {~beat_single, beat_single} : 2'd0;
  assign arrive_first = {cand_id0, cand_count == 2'd0, cand_last & beat_single, cand_truncated & beat_single};
  assign arrive_second = {cand_id1, 1'b0, cand_last, cand_truncated};

  // Hold the IDs in arrival order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (arrive_count != 2'd0 && write_ptr_q == PTR_W'(i)) begin
          entry_q[i] <= arrive_first;
        end else if (arrive_count == 2'd2 && write_ptr_q + 1'b1 == PTR_W'(i)) begin
          entry_q[i] <= arrive_second;
        end
      end
    end
  end

  // Offer ready only with room for a full beat next cycle
  // Entries taken this cycle are ignored here to keep the merge's selection out of this path.
  assign level_after_arrival = {1'b0, level_q} + (LEVEL_W + 1)'(arrive_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      third_ptr_q <= PTR_W'(2);
      fourth_ptr_q <= PTR_W'(3);
      level_q <= '0;
      ready_q <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + PTR_W'(arrive_count);
      third_ptr_q <= third_ptr_q + PTR_W'(take_count);
      fourth_ptr_q <= fourth_ptr_q + PTR_W'(take_count);
      level_q <= level_q + LEVEL_W'(arrive_count) - LEVEL_W'(take_count);
      ready_q <= level_after_arrival <= (LEVEL_W + 1)'(DEPTH - 2);
    end
  end

  assign cand_ready = ready_q;

  // Find the four oldest entries as they stand after this cycle's arrival
  // The two oldest are already in the head registers, and the ring is read at the third and fourth
  // places through pointers of their own, which keeps an adder and half the fan-out off each read.
  // A place beyond the stored level takes the arriving entry instead, so a beat into an empty queue
  // reaches the heads in one cycle.
  always_comb begin
    ahead[0] = (level_q == '0) ? arrive_first : head_q;
    ahead[1] = (level_q == '0) ? arrive_second : (level_q == LEVEL_W'(1)) ? arrive_first : second_q;
    ahead[2] = (level_q == LEVEL_W'(1)) ? arrive_second : (level_q == LEVEL_W'(2)) ? arrive_first
             : entry_q[third_ptr_q];
    ahead[3] = (level_q == LEVEL_W'(2)) ? arrive_second : (level_q == LEVEL_W'(3)) ? arrive_first
             : entry_q[fourth_ptr_q];
  end

  // Load the two oldest entries that remain after the merge's take
  // Only the take arrives late, so it selects among entries and flags prepared without it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      second_q <= '0;
      head_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      case (take_count)
        2'd1: begin
          head_q <= ahead[1];
          second_q <= ahead[2];
          head_valid_q <= level_after_arrival > (LEVEL_W + 1)'(1);
          second_valid_q <= level_after_arrival > (LEVEL_W + 1)'(2);
        end
        2'd2: begin
          head_q <= ahead[2];
          second_q <= ahead[3];
          head_valid_q <= level_after_arrival > (LEVEL_W + 1)'(2);
          second_valid_q <= level_after_arrival > (LEVEL_W + 1)'(3);
        end
        default: begin
          head_q <= ahead[0];
          second_q <= ahead[1];
          head_valid_q <= level_after_arrival > (LEVEL_W + 1)'(0);
          second_valid_q <= level_after_arrival > (LEVEL_W + 1)'(1);
        end
      endcase
    end
  end

  // Unpack the two oldest entries
  assign head_valid = head_valid_q;
  assign head_id = head_q[12:3];
  assign head_empty = head_q[2];
  assign head_last = head_q[1];
  assign head_truncated = head_q[0];

  assign second_valid = second_valid_q;
  assign second_id = second_q[12:3];
  assign second_last = second_q[1];
  assign second_truncated = second_q[0];

endmodule
