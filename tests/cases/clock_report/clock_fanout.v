// Nine registers and an antenna diode behind a clock gate and a clock mux, one load over the fanout limit,
// and the buffered clock forwarded to a port
module clock_tree (
  input  wire clk,
  input  wire test_clk,
  input  wire test_mode,
  input  wire enable,
  input  wire d,
  output wire clk_out,
  output wire [8:0] q
);
  wire one;
  wire clk_root;
  wire clk_buffered;
  wire clk_gated;

  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_mux2_1 root_mux (.A0(clk), .A1(test_clk), .S(test_mode), .X(clk_root));
  sg13g2_buf_4 root (.A(clk_root), .X(clk_buffered));
  sg13g2_slgcp_1 gate (.CLK(clk_buffered), .GATE(enable), .SCE(test_mode), .GCLK(clk_gated));
  sg13g2_antennanp diode (.A(clk_gated));
  assign clk_out = clk_buffered;

  sg13g2_dfrbpq_1 register_0 (.CLK(clk_gated), .D(d), .RESET_B(one), .Q(q[0]));
  sg13g2_dfrbpq_1 register_1 (.CLK(clk_gated), .D(d), .RESET_B(one), .Q(q[1]));
  sg13g2_dfrbpq_1 register_2 (.CLK(clk_gated), .D(d), .RESET_B(one), .Q(q[2]));
  sg13g2_dfrbpq_1 register_3 (.CLK(clk_gated), .D(d), .RESET_B(one), .Q(q[3]));
  sg13g2_dfrbpq_1 register_4 (.CLK(clk_gated), .D(d), .RESET_B(one), .Q(q[4]));
  sg13g2_dfrbpq_1 register_5 (.CLK(clk_gated), .D(d), .RESET_B(one), .Q(q[5]));
  sg13g2_dfrbpq_1 register_6 (.CLK(clk_gated), .D(d), .RESET_B(one), .Q(q[6]));
  sg13g2_dfrbpq_1 register_7 (.CLK(clk_gated), .D(d), .RESET_B(one), .Q(q[7]));
  sg13g2_dfrbpq_1 register_8 (.CLK(clk_gated), .D(d), .RESET_B(one), .Q(q[8]));
endmodule
