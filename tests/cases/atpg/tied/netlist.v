// functional paths behind test_mode and trst_n, and tie cells
module tied (a, b, c, d, test_mode, trst_n, y);
  input a;
  input b;
  input c;
  input d;
  input test_mode;
  input trst_n;
  output [3:0] y;

  wire func;
  wire func_n;
  wire observed;
  wire tm_n;
  wire kept;
  wire lo;
  wire hi;
  wire masked;
  wire b_n;
  wire held;
  wire forced;
  wire mixed;

  // functional value, seen only while test_mode is low
  sg13g2_and2_1 u_func (.A(a), .B(c), .X(func));
  sg13g2_inv_1 u_func_inv (.A(func), .Y(func_n));
  sg13g2_mux2_1 u_mux_tm (.A0(func_n), .A1(b), .S(test_mode), .X(observed));
  sg13g2_xor2_1 u_xor_y0 (.A(observed), .B(d), .X(y[0]));

  // test_mode also masks a term and forces another
  sg13g2_inv_1 u_inv_tm (.A(test_mode), .Y(tm_n));
  sg13g2_a21o_1 u_a21o (.A1(tm_n), .A2(a), .B1(c), .X(kept));
  sg13g2_or2_1 u_or_force (.A(test_mode), .B(d), .X(forced));

  // tie cells
  sg13g2_tielo u_tielo (.L_LO(lo));
  sg13g2_tiehi u_tiehi (.L_HI(hi));
  sg13g2_and2_1 u_and_lo (.A(lo), .B(d), .X(masked));
  sg13g2_or2_1 u_or_y1 (.A(masked), .B(kept), .X(y[1]));
  sg13g2_nand2_1 u_nand_hi (.A(hi), .B(b), .Y(b_n));

  // a reset-style pin held low
  sg13g2_and2_1 u_and_trst (.A(trst_n), .B(a), .X(held));
  sg13g2_nor3_1 u_nor_y2 (.A(held), .B(b_n), .C(c), .Y(y[2]));
  sg13g2_nand2_1 u_nand_mix (.A(forced), .B(b), .Y(mixed));
  sg13g2_xnor2_1 u_xnor_y3 (.A(mixed), .B(a), .Y(y[3]));
endmodule
