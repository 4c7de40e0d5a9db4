// Clock gate cell model

`timescale 1ns/1ps

// Yosys reads no statetable from the kit's Liberty, so this cell is modelled by hand.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input logic GATE,
  input logic CLK,
  input logic SCE
);

  logic enable_latched;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
