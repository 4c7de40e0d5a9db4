// APB clock multiplexer

module test_clock_mux (
  input  logic pclk,
  input  logic clk,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (pclk),
    .A1 (clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
