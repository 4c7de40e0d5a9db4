// Pipelined popcount

module lsh_popcount #(
  parameter int TAG_W = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Bits to count
  input  logic             in_valid,
  input  logic [255:0]     in_bits,
  input  logic [TAG_W-1:0] in_tag,

  // Count, three cycles later
  output logic             out_valid,
  output logic [8:0]       out_count,
  output logic [TAG_W-1:0] out_tag
);

  function automatic logic [4:0] count_sixteen(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;

    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end

    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end

    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end

    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  logic             group_valid;
  logic [15:0][4:0] group_count;
  logic [TAG_W-1:0] group_tag;
  logic             group_clk;

  logic             slice_valid;
  logic [3:0][6:0]  slice_count;
  logic [TAG_W-1:0] slice_tag;
  logic             slice_clk;

  logic             total_clk;

  // Track valid stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      slice_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      group_valid <= in_valid;
      slice_valid <= group_valid;
      out_valid <= slice_valid;
    end
  end

  // Count sixteen-bit groups
  clock_gate u_gate_group (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int g = 0; g < 16; g++) begin
      group_count[g] <= count_sixteen(in_bits[16*g +: 16]);
    end
    group_tag <= in_tag;
  end

  // Sum each macro's 64 bits
  clock_gate u_gate_slice (
    .clk       (clk),
    .enable    (group_valid),
    .scan_en   (scan_en),
    .gated_clk (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    for (int s = 0; s < 4; s++) begin
      slice_count[s] <= ({2'b00, group_count[4*s]} + {2'b00, group_count[4*s+1]})
                      + ({2'b00, group_count[4*s+2]} + {2'b00, group_count[4*s+3]});
    end
    slice_tag <= group_tag;
  end

  // Sum the four slices
  clock_gate u_gate_total (
    .clk       (clk),
    .enable    (slice_valid),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    out_count <= ({2'b00, slice_count[0]} + {2'b00, slice_count[1]})
               + ({2'b00, slice_count[2]} + {2'b00, slice_count[3]});
    out_tag <= slice_tag;
  end

endmodule
