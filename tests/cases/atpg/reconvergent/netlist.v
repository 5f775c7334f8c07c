// carry term with its consensus, a parity path and a spare gate
module reconvergent (a, b, c, d, e, sel, en, k, y, z);
  input a;
  input b;
  input c;
  input d;
  input e;
  input sel;
  input en;
  input [1:0] k;
  output [3:0] y;
  output z;

  wire a_n;
  wire ab_n;
  wire ac_n;
  wire bc_n;
  wire carry;
  wire de;
  wire picked;
  wire parity;
  wire gated_n;
  wire mixed_n;
  wire bek;
  wire spare;
  wire z_n;
  wire low3_n;
  wire folded;
  wire kd_n;
  wire sum;
  wire sum_n;
  wire spread;

  // carry = a b + !a c, and b c is the consensus term
  sg13g2_inv_1 u_inv_a (.A(a), .Y(a_n));
  sg13g2_nand2_1 u_nand_ab (.A(a), .B(b), .Y(ab_n));
  sg13g2_nand2_1 u_nand_ac (.A(a_n), .B(c), .Y(ac_n));
  sg13g2_nand2_1 u_nand_bc (.A(b), .B(c), .Y(bc_n));
  sg13g2_nand3_1 u_carry (.A(ab_n), .B(ac_n), .C(bc_n), .Y(carry));

  // parity and select
  sg13g2_xor2_1 u_xor_de (.A(d), .B(e), .X(de));
  sg13g2_mux2_1 u_mux (.A0(de), .A1(carry), .S(sel), .X(picked));
  sg13g2_xnor2_1 u_xnor (.A(de), .B(k[0]), .Y(parity));
  sg13g2_a21oi_1 u_aoi (.A1(picked), .A2(en), .B1(parity), .Y(gated_n));
  sg13g2_o21ai_1 u_oai (.A1(k[1]), .A2(carry), .B1(d), .Y(mixed_n));
  sg13g2_nor2_1 u_nor_y0 (.A(gated_n), .B(mixed_n), .Y(y[0]));

  sg13g2_and3_1 u_and_bek (.A(b), .B(e), .C(k[1]), .X(bek));
  sg13g2_or2_1 u_or_y1 (.A(bek), .B(ac_n), .X(y[1]));
  sg13g2_buf_1 u_buf_y2 (.A(picked), .X(y[2]));

  sg13g2_nor3_1 u_nor_low (.A(a), .B(d), .C(sel), .Y(low3_n));
  sg13g2_xor2_1 u_xor_fold (.A(low3_n), .B(carry), .X(folded));
  sg13g2_mux2_1 u_mux_y3 (.A0(folded), .A1(k[1]), .S(e), .X(y[3]));

  sg13g2_nand2_1 u_nand_kd (.A(k[0]), .B(d), .Y(kd_n));
  sg13g2_xnor2_1 u_xnor_sum (.A(kd_n), .B(parity), .Y(sum));
  sg13g2_inv_1 u_inv_sum (.A(sum), .Y(sum_n));
  sg13g2_a22oi_1 u_aoi_z (.A1(a), .A2(sum_n), .B1(de), .B2(en), .Y(z_n));
  sg13g2_nor2b_1 u_nor_spread (.A(z_n), .B_N(c), .Y(spread));
  sg13g2_or2_1 u_or_z (.A(spread), .B(bek), .X(z));

  // spare gate, its output drives nothing
  sg13g2_and2_1 u_spare (.A(c), .B(e), .X(spare));
endmodule
