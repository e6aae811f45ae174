// Bad case of the flop-copy pairing: flop_clone1 takes its reset from a tie of the other constant and
// flop_clone2 its data from another flop's input; both must fail. flop_clone3 takes the same constant
// from another tie cell and must pass. pair_clone1 takes its data from logic that repair rebuilt in other
// cells with the same function and must pass; pair_clone2's rebuilt logic differs and must fail.
module minv (clk, d, d_other, a, b, q, q_other, q_copy1, q_copy2, q_copy3, p, p_copy1, p_copy2);
  input clk;
  input d;
  input d_other;
  output q;
  output q_other;
  output q_copy1;
  output q_copy2;
  output q_copy3;
  input a;
  input b;
  output p;
  output p_copy1;
  output p_copy2;
  wire y0;
  wire y1;
  wire y2;
  wire nb;
  wire n1;
  wire n2;
  wire high_a;
  wire low_b;
  wire high_c;
  sg13g2_tiehi tie_a ( .L_HI(high_a) );
  sg13g2_tielo tie_b ( .L_LO(low_b) );
  sg13g2_tiehi tie_c ( .L_HI(high_c) );
  sg13g2_sdfrbpq_1 \flop  ( .CLK(clk), .D(d), .RESET_B(high_a), .SCD(1'b0), .SCE(1'b0), .Q(q) );
  sg13g2_sdfrbpq_1 \other  ( .CLK(clk), .D(d_other), .RESET_B(high_a), .SCD(1'b0), .SCE(1'b0), .Q(q_other) );
  sg13g2_sdfrbpq_1 \flop_clone1  ( .CLK(clk), .D(d), .RESET_B(low_b), .SCD(1'b0), .SCE(1'b0), .Q(q_copy1) );
  sg13g2_sdfrbpq_1 \flop_clone2  ( .CLK(clk), .D(d_other), .RESET_B(high_a), .SCD(1'b0), .SCE(1'b0), .Q(q_copy2) );
  sg13g2_sdfrbpq_1 \flop_clone3  ( .CLK(clk), .D(d), .RESET_B(high_c), .SCD(1'b0), .SCE(1'b0), .Q(q_copy3) );
  sg13g2_nor2b_1 g0 ( .A(a), .B_N(b), .Y(y0) );
  sg13g2_inv_1 g1 ( .A(b), .Y(nb) );
  sg13g2_nor2_2 g2 ( .A(nb), .B(a), .Y(n1) );
  sg13g2_inv_2 g3 ( .A(n1), .Y(n2) );
  sg13g2_inv_4 g4 ( .A(n2), .Y(y1) );
  sg13g2_nor2_1 g5 ( .A(b), .B(a), .Y(y2) );
  sg13g2_sdfrbpq_1 \pair  ( .CLK(clk), .D(y0), .RESET_B(high_a), .SCD(1'b0), .SCE(1'b0), .Q(p) );
  sg13g2_sdfrbpq_1 \pair_clone1  ( .CLK(clk), .D(y1), .RESET_B(high_a), .SCD(1'b0), .SCE(1'b0), .Q(p_copy1) );
  sg13g2_sdfrbpq_1 \pair_clone2  ( .CLK(clk), .D(y2), .RESET_B(high_a), .SCD(1'b0), .SCE(1'b0), .Q(p_copy2) );
endmodule
