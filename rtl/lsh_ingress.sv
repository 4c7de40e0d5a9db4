// Query ingress stage

module lsh_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         query_valid,
  input  logic [255:0] query_desc,
  input  logic [15:0]  query_tag,
  input  logic         query_insert,
  output logic         query_ready,

  input  logic         query_enable,
  input  logic         forward_room,
  input  logic         move,

  output logic         ingress_valid,
  output logic [255:0] ingress_desc,
  output logic [15:0]  ingress_tag,
  output logic         ingress_insert
);

  logic accept;
  logic valid_q;
  logic valid_next;
  logic ready_q;
  logic gated_clk;

  assign query_ready = ready_q & query_enable;
  assign accept = query_valid & query_ready;
  assign valid_next = accept | (valid_q & ~move);

  // Hold the request until the broadcast stage takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
    end
  end

  // Offer room only where the next cycle can take a request for certain
  // A full stage counts as room only if the broadcast stage is sure to take its request then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~valid_next | forward_room;
    end
  end

  // Load the request on acceptance
  clock_gate u_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    ingress_desc <= query_desc;
    ingress_tag <= query_tag;
    ingress_insert <= query_insert;
  end

  assign ingress_valid = valid_q;

endmodule
