// Registers on the clock port with no tree, for the clock-slew cases

module clock_tree (clk, rst_n, scan_en, enable, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input enable;
  input [3:0] d;
  output [3:0] q;

  sg13g2_dfrbpq_1 u_flop0 (.CLK(clk), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 u_flop1 (.CLK(clk), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 u_flop2 (.CLK(clk), .D(d[2]), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbpq_1 u_flop3 (.CLK(clk), .D(d[3]), .RESET_B(rst_n), .Q(q[3]));
endmodule
