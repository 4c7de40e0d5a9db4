// Small clock tree for the clock-slew cases

module clock_tree (clk, rst_n, scan_en, enable, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input enable;
  input [15:0] d;
  output [15:0] q;

  wire clk_root;
  wire [3:0] clk_branch;
  wire clk_gated;

  // Root and branches
  sg13g2_buf_8 u_root (.A(clk), .X(clk_root));
  sg13g2_buf_4 u_branch0 (.A(clk_root), .X(clk_branch[0]));
  sg13g2_buf_4 u_branch1 (.A(clk_root), .X(clk_branch[1]));
  sg13g2_buf_4 u_branch2 (.A(clk_root), .X(clk_branch[2]));
  sg13g2_buf_4 u_branch3 (.A(clk_root), .X(clk_branch[3]));

  // Gated branch
  sg13g2_slgcp_1 u_gate (.CLK(clk_branch[3]), .GATE(enable), .SCE(scan_en), .GCLK(clk_gated));

  // Registers, four a branch
  sg13g2_dfrbpq_1 u_flop0 (.CLK(clk_branch[0]), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 u_flop1 (.CLK(clk_branch[0]), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 u_flop2 (.CLK(clk_branch[0]), .D(d[2]), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbpq_1 u_flop3 (.CLK(clk_branch[0]), .D(d[3]), .RESET_B(rst_n), .Q(q[3]));
  sg13g2_dfrbpq_1 u_flop4 (.CLK(clk_branch[1]), .D(d[4]), .RESET_B(rst_n), .Q(q[4]));
  sg13g2_dfrbpq_1 u_flop5 (.CLK(clk_branch[1]), .D(d[5]), .RESET_B(rst_n), .Q(q[5]));
  sg13g2_dfrbpq_1 u_flop6 (.CLK(clk_branch[1]), .D(d[6]), .RESET_B(rst_n), .Q(q[6]));
  sg13g2_dfrbpq_1 u_flop7 (.CLK(clk_branch[1]), .D(d[7]), .RESET_B(rst_n), .Q(q[7]));
  sg13g2_dfrbpq_1 u_flop8 (.CLK(clk_branch[2]), .D(d[8]), .RESET_B(rst_n), .Q(q[8]));
  sg13g2_dfrbpq_1 u_flop9 (.CLK(clk_branch[2]), .D(d[9]), .RESET_B(rst_n), .Q(q[9]));
  sg13g2_dfrbpq_1 u_flop10 (.CLK(clk_branch[2]), .D(d[10]), .RESET_B(rst_n), .Q(q[10]));
  sg13g2_dfrbpq_1 u_flop11 (.CLK(clk_branch[2]), .D(d[11]), .RESET_B(rst_n), .Q(q[11]));
  sg13g2_dfrbpq_1 u_flop12 (.CLK(clk_gated), .D(d[12]), .RESET_B(rst_n), .Q(q[12]));
  sg13g2_dfrbpq_1 u_flop13 (.CLK(clk_gated), .D(d[13]), .RESET_B(rst_n), .Q(q[13]));
  sg13g2_dfrbpq_1 u_flop14 (.CLK(clk_gated), .D(d[14]), .RESET_B(rst_n), .Q(q[14]));
  sg13g2_dfrbpq_1 u_flop15 (.CLK(clk_gated), .D(d[15]), .RESET_B(rst_n), .Q(q[15]));
endmodule
