module minv (clk, d, a, y);
 input clk;
 input d;
 input a;
 output [11:0] y;

 wire one;
 wire zero;
 wire q;
 wire q_buffered;
 wire q_inverted;

 sg13g2_tiehi tie_high (.L_HI(one));
 sg13g2_tielo tie_low (.L_LO(zero));
 sg13g2_sdfrbpq_1 \u_datapath.u_mul_tree.g_lane[3].length[3]$_DFF_P_  (.CLK(clk), .D(d), .RESET_B(one), .SCD(zero), .SCE(zero), .Q(q));
 sg13g2_buf_2 fanout_buffer (.A(q), .X(q_buffered));
 sg13g2_inv_2 fanout_inverter (.A(q_buffered), .Y(q_inverted));

 // twenty-four loads, the most that the clone step leaves
 sg13g2_nand2_1 load0 (.A(q_buffered), .B(q_inverted), .Y(y[0]));
 sg13g2_nand2_1 load1 (.A(q_buffered), .B(q_inverted), .Y(y[1]));
 sg13g2_nand2_1 load2 (.A(q_buffered), .B(q_inverted), .Y(y[2]));
 sg13g2_nand2_1 load3 (.A(q_buffered), .B(q_inverted), .Y(y[3]));
 sg13g2_nand2_1 load4 (.A(q_buffered), .B(q_inverted), .Y(y[4]));
 sg13g2_nand2_1 load5 (.A(q_buffered), .B(q_inverted), .Y(y[5]));
 sg13g2_nand2_1 load6 (.A(q_buffered), .B(q_inverted), .Y(y[6]));
 sg13g2_nand2_1 load7 (.A(q_buffered), .B(q_inverted), .Y(y[7]));
 sg13g2_nand2_1 load8 (.A(q_buffered), .B(q_inverted), .Y(y[8]));
 sg13g2_nand2_1 load9 (.A(q_buffered), .B(q_inverted), .Y(y[9]));
 sg13g2_nand2_1 load10 (.A(q_buffered), .B(q_inverted), .Y(y[10]));
 sg13g2_o21ai_1 load11 (.A1(q_buffered), .A2(q_inverted), .B1(a), .Y(y[11]));
endmodule
