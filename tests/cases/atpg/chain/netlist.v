// four scan flops in one chain, two behind a clock gate, and a flop held in reset
module chain (clk, rst_n, scan_en, scan_in, test_mode, trst_n, a, b, en, scan_out, y);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input test_mode;
  input trst_n;
  input a;
  input b;
  input en;
  output scan_out;
  output y;

  wire rst_b;
  wire gate_en;
  wire gclk;
  wire d0;
  wire d1;
  wire d2;
  wire d3;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire lockup_high;
  wire lockup_q;
  wire held;
  wire parity;

  sg13g2_buf_1 u_rst_buf (.A(rst_n), .X(rst_b));

  // gated branch
  sg13g2_nor2b_1 u_gate_en (.A(q3), .B_N(en), .Y(gate_en));
  sg13g2_slgcp_1 u_cg (.CLK(clk), .GATE(gate_en), .SCE(scan_en), .GCLK(gclk));
  sg13g2_sdfrbpq_1 r0 (.CLK(gclk), .D(d0), .SCD(scan_in), .SCE(scan_en), .RESET_B(rst_b), .Q(q0));
  sg13g2_sdfrbpq_1 r1 (.CLK(gclk), .D(d1), .SCD(q0), .SCE(scan_en), .RESET_B(rst_b), .Q(q1));

  // the chain passes to the ungated branch through a lockup latch
  sg13g2_tiehi u_lockup_tie (.L_HI(lockup_high));
  sg13g2_dllrq_1 u_lockup (.D(q1), .GATE_N(gclk), .RESET_B(lockup_high), .Q(lockup_q));

  // ungated branch
  sg13g2_sdfrbpq_1 r2 (.CLK(clk), .D(d2), .SCD(lockup_q), .SCE(scan_en), .RESET_B(rst_b), .Q(q2));
  sg13g2_sdfrbpq_1 r3 (.CLK(clk), .D(d3), .SCD(q2), .SCE(scan_en), .RESET_B(rst_b), .Q(q3));

  // next state
  sg13g2_xor2_1 u_d0 (.A(a), .B(q1), .X(d0));
  sg13g2_nand2_1 u_d1 (.A(q0), .B(b), .Y(d1));
  sg13g2_mux2_1 u_d2 (.A0(q1), .A1(a), .S(b), .X(d2));
  sg13g2_a21o_1 u_d3 (.A1(q2), .A2(b), .B1(q0), .X(d3));

  // off the chain and held in reset by trst_n
  sg13g2_dfrbpq_1 u_held (.CLK(clk), .D(a), .RESET_B(trst_n), .Q(held));

  // outputs
  sg13g2_xor2_1 u_parity (.A(q3), .B(q2), .X(parity));
  sg13g2_or2_1 u_or_y (.A(parity), .B(held), .X(y));
  sg13g2_and2_1 u_scan_out (.A(q3), .B(test_mode), .X(scan_out));
endmodule
