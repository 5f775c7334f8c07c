// two chains through the root and a gated branch of one clock, with flops that no reset clears
module clock_stop (clk, rst_n, scan_en, test_mode, scan_in0, scan_in1, a, scan_out0, scan_out1, y);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input scan_in0;
  input scan_in1;
  input a;
  output scan_out0;
  output scan_out1;
  output y;

  wire ck;
  wire gclk;
  wire gck;
  wire gate_en;
  wire rst_b;
  wire high;
  wire f0;
  wire f1;
  wire f2;
  wire g0;
  wire g1;
  wire g2;
  wire lockup0;
  wire lockup1;
  wire d_f0;
  wire d_f1;
  wire d_f2;
  wire d_g0;
  wire d_g1;
  wire d_g2;

  sg13g2_buf_2 u_clk_buf (.A(clk), .X(ck));
  sg13g2_buf_1 u_rst_buf (.A(rst_n), .X(rst_b));
  sg13g2_tiehi u_tie (.L_HI(high));

  // gated branch, enabled by two chained flops
  sg13g2_and2_1 u_gate_en (.A(f1), .B(f2), .X(gate_en));
  sg13g2_slgcp_1 u_cg (.CLK(ck), .GATE(gate_en), .SCE(scan_en), .GCLK(gclk));
  sg13g2_buf_1 u_gclk_buf (.A(gclk), .X(gck));

  // chain 0: root, then gated
  sg13g2_sdfrbpq_1 r_f0 (.CLK(ck), .D(d_f0), .SCD(scan_in0), .SCE(scan_en), .RESET_B(rst_b), .Q(f0));
  sg13g2_dllrq_1 u_lockup0 (.D(f0), .GATE_N(ck), .RESET_B(high), .Q(lockup0));
  sg13g2_sdfrbpq_1 r_g0 (.CLK(gck), .D(d_g0), .SCD(lockup0), .SCE(scan_en), .RESET_B(rst_b), .Q(g0));
  sg13g2_sdfrbpq_1 r_g1 (.CLK(gck), .D(d_g1), .SCD(g0), .SCE(scan_en), .RESET_B(high), .Q(g1));

  // chain 1: gated, then root
  sg13g2_sdfrbpq_1 r_g2 (.CLK(gck), .D(d_g2), .SCD(scan_in1), .SCE(scan_en), .RESET_B(high), .Q(g2));
  sg13g2_dllrq_1 u_lockup1 (.D(g2), .GATE_N(gck), .RESET_B(high), .Q(lockup1));
  sg13g2_sdfrbpq_1 r_f1 (.CLK(ck), .D(d_f1), .SCD(lockup1), .SCE(scan_en), .RESET_B(rst_b), .Q(f1));
  sg13g2_sdfrbpq_1 r_f2 (.CLK(ck), .D(d_f2), .SCD(f1), .SCE(scan_en), .RESET_B(high), .Q(f2));

  // next state
  sg13g2_xor2_1 u_d_f0 (.A(a), .B(g1), .X(d_f0));
  sg13g2_nand2_1 u_d_g0 (.A(f0), .B(a), .Y(d_g0));
  sg13g2_mux2_1 u_d_g1 (.A0(g0), .A1(f2), .S(a), .X(d_g1));
  sg13g2_inv_1 u_d_g2 (.A(f0), .Y(d_g2));
  sg13g2_xnor2_1 u_d_f1 (.A(g2), .B(a), .Y(d_f1));
  sg13g2_or2_1 u_d_f2 (.A(f1), .B(g1), .X(d_f2));

  // outputs
  sg13g2_xor2_1 u_y (.A(f2), .B(g1), .X(y));
  sg13g2_and2_1 u_scan_out0 (.A(g1), .B(test_mode), .X(scan_out0));
  sg13g2_and2_1 u_scan_out1 (.A(f2), .B(test_mode), .X(scan_out1));
endmodule
