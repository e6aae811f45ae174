// Bad case of the flop-copy pairing: flop_clone1 takes its reset from a tie of the other constant and
// flop_clone2 its data from another flop's input; both must fail. flop_clone3 takes the same constant
// from another tie cell and must pass.
module minv (clk, d, d_other, q, q_other, q_copy1, q_copy2, q_copy3);
  input clk;
  input d;
  input d_other;
  output q;
  output q_other;
  output q_copy1;
  output q_copy2;
  output q_copy3;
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
endmodule
