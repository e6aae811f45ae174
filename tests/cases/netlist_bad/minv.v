module minv (clk, rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tuser, s_axis_tready, eq_addr,
    eq_rdata, bist_en, bist_sel, bist_port, bist_addr, bist_din, bist_bm, bist_men, bist_wen, bist_ren, bist_dout,
    status_busy, status_tone_done, status_singular, status_packet_done, status_error, scan_en, scan_in, test_mode,
    scan_out);
 input clk;
 input rst_n;
 input [127:0] s_axis_tdata;
 input s_axis_tvalid;
 input s_axis_tlast;
 input s_axis_tuser;
 output s_axis_tready;
 input [7:0] eq_addr;
 output [127:0] eq_rdata;
 input bist_en;
 input [2:0] bist_sel;
 input bist_port;
 input [8:0] bist_addr;
 input [63:0] bist_din;
 input [63:0] bist_bm;
 input bist_men;
 input bist_wen;
 input bist_ren;
 output [63:0] bist_dout;
 output status_busy;
 output status_tone_done;
 output status_singular;
 output status_packet_done;
 output status_error;
 input scan_en;
 input [7:0] scan_in;
 input test_mode;
 output [7:0] scan_out;

 wire one;
 wire zero;

 sg13g2_tiehi tie_high (.L_HI(one));
 sg13g2_tielo tie_low (.L_LO(zero));

 // eight chains of two flops
 wire chain0_middle;
 sg13g2_sdfrbpq_1 \u_chain0.first  (.CLK(clk), .D(zero), .RESET_B(one), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_middle));
 sg13g2_sdfrbpq_1 \u_chain0.second  (.CLK(clk), .D(zero), .RESET_B(one), .SCD(chain0_middle), .SCE(scan_en), .Q(scan_out[0]));
 wire chain1_middle;
 sg13g2_sdfrbpq_1 \u_chain1.first  (.CLK(clk), .D(zero), .RESET_B(one), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_middle));
 sg13g2_sdfrbpq_1 \u_chain1.second  (.CLK(clk), .D(zero), .RESET_B(one), .SCD(chain1_middle), .SCE(scan_en), .Q(scan_out[1]));
 wire chain2_middle;
 sg13g2_sdfrbpq_1 \u_chain2.first  (.CLK(clk), .D(zero), .RESET_B(one), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_middle));
 sg13g2_sdfrbpq_1 \u_chain2.second  (.CLK(clk), .D(zero), .RESET_B(one), .SCD(chain2_middle), .SCE(scan_en), .Q(scan_out[2]));
 wire chain3_middle;
 sg13g2_sdfrbpq_1 \u_chain3.first  (.CLK(clk), .D(zero), .RESET_B(one), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_middle));
 sg13g2_sdfrbpq_1 \u_chain3.second  (.CLK(clk), .D(zero), .RESET_B(one), .SCD(chain3_middle), .SCE(scan_en), .Q(scan_out[3]));
 wire chain4_middle;
 sg13g2_sdfrbpq_1 \u_chain4.first  (.CLK(clk), .D(zero), .RESET_B(one), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4_middle));
 sg13g2_sdfrbpq_1 \u_chain4.second  (.CLK(clk), .D(zero), .RESET_B(one), .SCD(chain4_middle), .SCE(scan_en), .Q(scan_out[4]));
 wire chain5_middle;
 sg13g2_sdfrbpq_1 \u_chain5.first  (.CLK(clk), .D(zero), .RESET_B(one), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain5_middle));
 sg13g2_sdfrbpq_1 \u_chain5.second  (.CLK(clk), .D(zero), .RESET_B(one), .SCD(chain5_middle), .SCE(scan_en), .Q(scan_out[5]));
 wire chain6_middle;
 sg13g2_sdfrbpq_1 \u_chain6.first  (.CLK(clk), .D(zero), .RESET_B(one), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6_middle));
 sg13g2_sdfrbpq_1 \u_chain6.second  (.CLK(clk), .D(zero), .RESET_B(one), .SCD(chain6_middle), .SCE(scan_en), .Q(scan_out[6]));
 wire chain7_middle;
 sg13g2_sdfrbpq_1 \u_chain7.first  (.CLK(clk), .D(zero), .RESET_B(one), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7_middle));
 sg13g2_sdfrbpq_1 \u_chain7.second  (.CLK(clk), .D(zero), .RESET_B(one), .SCD(chain7_middle), .SCE(scan_en), .Q(scan_out[7]));

 // status_busy from a flop without reset that holds its own value, so it is never known
 sg13g2_sdfrbpq_1 \u_status.status_busy  (.CLK(clk), .D(status_busy), .RESET_B(one), .SCD(status_busy), .SCE(scan_en), .Q(status_busy));

 assign s_axis_tready = zero;
 assign status_tone_done = zero;
 assign status_singular = zero;
 assign status_packet_done = zero;
 assign status_error = zero;
 assign eq_rdata = {128{zero}};
 assign bist_dout = {64{zero}};
endmodule
