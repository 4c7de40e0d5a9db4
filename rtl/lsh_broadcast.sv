// Request broadcast register

module lsh_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [255:0] in_desc,
  input  logic [9:0]   in_id,
  input  logic         in_insert,
  input  logic         store_room,
  output logic         move,
  output logic         free_next,

  output logic [3:0]   req_valid,
  output logic [255:0] req_desc,
  output logic [9:0]   req_id,
  output logic         req_insert,
  input  logic [3:0]   req_ready,

  output logic         busy
);

  logic       valid_q;
  logic [3:0] taken_q;
  logic       all_taken;
  logic       holding;
  logic       gated_clk;

  // Release the request once every partition has it
  assign all_taken = valid_q & (&(taken_q | req_ready));
  assign holding = valid_q & ~all_taken;
  assign move = in_valid & ~holding & store_room;
  assign free_next = ~(move | holding);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      taken_q <= '0;
    end else begin
      valid_q <= move | holding;
      taken_q <= holding ? (taken_q | req_ready) : 4'b0000;
    end
  end

  // Load the next request as the previous one leaves
  clock_gate u_gate (
    .clk       (clk),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Carry the map ID for inserts only
  always_ff @(posedge gated_clk) begin
    req_desc <= in_desc;
    req_id <= in_insert ? in_id : 10'd0;
    req_insert <= in_insert;
  end

  assign req_valid = {4{valid_q}} & ~taken_q;
  assign busy = valid_q;

endmodule
