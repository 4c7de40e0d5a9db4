// Candidate output register

module lsh_cand_output (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       beat_valid,
  input  logic [9:0] beat_id0,
  input  logic [9:0] beat_id1,
  input  logic [1:0] beat_count,
  input  logic       beat_last,
  input  logic       beat_truncated,
  output logic       beat_ready,
  output logic       cand_valid,
  output logic [9:0] cand_id0,
  output logic [9:0] cand_id1,
  output logic [1:0] cand_count,
  output logic       cand_last,
  output logic       cand_truncated,
  input  logic       cand_ready
);

  logic [23:0] incoming;
  logic [23:0] skid_q;
  logic [23:0] out_q;
  logic        skid_valid_q;
  logic        push;
  logic        out_free;

  assign incoming = {beat_id0, beat_id1, beat_count, beat_last, beat_truncated};
  assign {cand_id0, cand_id1, cand_count, cand_last, cand_truncated} = out_q;

  // Accept only while the skid entry is empty
  // The ready returned to the walker is a flop, and cand_ready only steers
  // the load enables below.
  assign beat_ready = ~skid_valid_q;
  assign push = beat_valid & ~skid_valid_q;
  assign out_free = ~cand_valid | cand_ready;

  // Load the output register from the skid entry first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      out_q <= '0;
    end else if (out_free) begin
      cand_valid <= skid_valid_q | push;
      if (skid_valid_q) begin
        out_q <= skid_q;
      end else if (push) begin
        out_q <= incoming;
      end
    end
  end

  // Park a beat that arrives while the output is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= ~out_free & (skid_valid_q | push);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_q <= incoming;
    end
  end

endmodule
