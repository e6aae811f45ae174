module minv
  import minv_schedule_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  output logic s_axis_tready,

  input  logic [7:0] eq_addr,
  output logic [127:0] eq_rdata,

  input  logic bist_en,
  input  logic [2:0] bist_sel,
  input  logic bist_port,
  input  logic [8:0] bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  output logic [63:0] bist_dout,

  output logic status_busy,
  output logic status_tone_done,
  output logic status_singular,
  output logic status_packet_done,
  output logic status_error,

  input  logic scan_en,
  input  logic [7:0] scan_in,
  input  logic test_mode,
  output logic [7:0] scan_out
);

  logic early_rst_n;
  logic tree_rst_n;
  logic func_rst_n;
  logic bist_mode;

  logic [$clog2(INTERVAL)-1:0] phase;
  logic phase_last;
  logic phase_ready_off;

  logic [1:0] in_full;
  logic [1:0][6:0] snap_last_tone;
  logic [1:0][7:0] snap_bias;
  logic [1:0] snap_out_half;
  logic release_valid;
  logic release_half;
  logic load_write_valid;
  logic load_write_half;
  logic [6:0] load_write_tone;
  logic load_write_beat;
  logic load_write_zero;
  logic [127:0] load_write_data;
  logic load_busy;
  logic stream_error;

  logic read_valid;
  logic read_half;
  logic [6:0] read_tone;
  logic [255:0] brr;
  logic [7:0] bias_ahead;
  logic [255:0] out_words;
  logic out_singular;

  logic out_write_valid;
  logic out_write_word;
  logic out_write_half;
  logic [6:0] out_write_tone;
  logic join_valid;
  logic join_half;
  logic [6:0] join_last_tone;
  logic done_valid;
  logic done_last;
  logic pipe_busy;
  logic [(LATENCY + 1) / INTERVAL:0] stage_valid;

  logic eq_read_half;
  logic [7:0] eq_read_addr;
  logic [127:0] eq_read_data;
  logic [3:0] eq_read_fresh;
  logic list_error;

  logic in_force_low;
  logic in_bist_en;
  logic [3:0] in_bist_men;
  logic in_bist_wen;
  logic in_bist_ren;
  logic [7:0] in_bist_addr;
  logic [63:0] in_bist_din;
  logic [63:0] in_bist_bm;
  logic in_bist_capture;
  logic out_force_low;
  logic out_bist_en;
  logic [3:0] out_bist_men_a;
  logic [3:0] out_bist_men_b;
  logic out_bist_wen;
  logic out_bist_ren;
  logic [8:0] out_bist_addr;
  logic [31:0] out_bist_din;
  logic [31:0] out_bist_bm;
  logic out_bist_capture_a;
  logic out_bist_capture_b;
  logic [127:0] out_bist_data_a;

  logic tone_read;
  logic [6:0] tone_read_index;
  logic in_enables;
  logic word1_write;
  logic [6:0] word1_tone;
  logic out_enables;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  minv_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .hold(bist_mode),
    .early_rst_n(early_rst_n),
    .tree_rst_n(tree_rst_n),
    .func_rst_n(func_rst_n)
  );

  minv_stream_in u_stream_in (
    .clk(clk),
    .rst_n(func_rst_n),
    .early_rst_n(early_rst_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .phase_last(phase_last),
    .phase_ready_off(phase_ready_off),
    .release_valid(release_valid),
    .release_half(release_half),
    .in_full(in_full),
    .snap_last_tone(snap_last_tone),
    .snap_bias(snap_bias),
    .snap_out_half(snap_out_half),
    .write_valid(load_write_valid),
    .write_half(load_write_half),
    .write_tone(load_write_tone),
    .write_beat(load_write_beat),
    .write_zero(load_write_zero),
    .write_data(load_write_data),
    .load_busy(load_busy),
    .error(stream_error)
  );

  minv_sequencer u_sequencer (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .phase_last(phase_last),
    .phase_ready_off(phase_ready_off),
    .in_full(in_full),
    .snap_last_tone(snap_last_tone),
    .snap_bias(snap_bias),
    .snap_out_half(snap_out_half),
    .release_valid(release_valid),
    .release_half(release_half),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_tone(read_tone),
    .bias_ahead(bias_ahead),
    .write_valid(out_write_valid),
    .write_word(out_write_word),
    .write_half(out_write_half),
    .write_tone(out_write_tone),
    .join_valid(join_valid),
    .join_half(join_half),
    .join_last_tone(join_last_tone),
    .done_valid(done_valid),
    .done_last(done_last),
    .pipe_busy(pipe_busy),
    .stage_valid(stage_valid)
  );

  minv_in_banks u_input_banks (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .read_slot(phase_last),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_tone(read_tone),
    .write_valid(load_write_valid),
    .write_half(load_write_half),
    .write_tone(load_write_tone),
    .write_beat(load_write_beat),
    .write_zero(load_write_zero),
    .write_data(load_write_data),
    .force_low(in_force_low),
    .bist_en(in_bist_en),
    .bist_men(in_bist_men),
    .bist_wen(in_bist_wen),
    .bist_ren(in_bist_ren),
    .bist_addr(in_bist_addr),
    .bist_din(in_bist_din),
    .bist_bm(in_bist_bm),
    .bist_capture(in_bist_capture),
    .brr(brr),
    .tone_read(tone_read),
    .tone_read_index(tone_read_index),
    .enables(in_enables)
  );

  minv_datapath u_datapath (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .read_valid(read_valid),
    .stage_valid(stage_valid),
    .brr(brr),
    .bias_ahead(bias_ahead),
    .out_words(out_words),
    .out_singular(out_singular)
  );

  minv_out_banks u_output_banks (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .write_valid(out_write_valid),
    .write_word(out_write_word),
    .write_half(out_write_half),
    .write_tone(out_write_tone),
    .out_words(out_words),
    .read_half(eq_read_half),
    .read_addr(eq_read_addr),
    .read_data(eq_read_data),
    .read_fresh(eq_read_fresh),
    .force_low(out_force_low),
    .bist_en(out_bist_en),
    .bist_men_a(out_bist_men_a),
    .bist_men_b(out_bist_men_b),
    .bist_wen(out_bist_wen),
    .bist_ren(out_bist_ren),
    .bist_addr(out_bist_addr),
    .bist_din(out_bist_din),
    .bist_bm(out_bist_bm),
    .bist_capture_a(out_bist_capture_a),
    .bist_capture_b(out_bist_capture_b),
    .bist_data_a(out_bist_data_a),
    .word1_write(word1_write),
    .word1_tone(word1_tone),
    .enables(out_enables)
  );

  minv_read_port u_read_port (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .eq_addr(eq_addr),
    .eq_rdata(eq_rdata),
    .read_half(eq_read_half),
    .read_addr(eq_read_addr),
    .read_data(eq_read_data),
    .read_fresh(eq_read_fresh),
    .join_valid(join_valid),
    .join_half(join_half),
    .join_last_tone(join_last_tone),
    .error(list_error)
  );

  minv_bist u_bist (
    .clk(clk),
    .rst_n(tree_rst_n),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_port(bist_port),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_dout(bist_dout),
    .mode(bist_mode),
    .in_force_low(in_force_low),
    .in_bist_en(in_bist_en),
    .in_men(in_bist_men),
    .in_wen(in_bist_wen),
    .in_ren(in_bist_ren),
    .in_addr(in_bist_addr),
    .in_din(in_bist_din),
    .in_bm(in_bist_bm),
    .in_capture(in_bist_capture),
    .in_data(brr),
    .out_force_low(out_force_low),
    .out_bist_en(out_bist_en),
    .out_men_a(out_bist_men_a),
    .out_men_b(out_bist_men_b),
    .out_wen(out_bist_wen),
    .out_ren(out_bist_ren),
    .out_addr(out_bist_addr),
    .out_din(out_bist_din),
    .out_bm(out_bist_bm),
    .out_capture_a(out_bist_capture_a),
    .out_capture_b(out_bist_capture_b),
    .out_data_a(out_bist_data_a),
    .out_data_b(eq_read_data)
  );

  minv_status u_status (
    .clk(clk),
    .rst_n(func_rst_n),
    .load_busy(load_busy),
    .in_full(in_full),
    .pipe_busy(pipe_busy),
    .singular_load(out_write_valid & ~out_write_word),
    .out_singular(out_singular),
    .done_valid(done_valid),
    .done_last(done_last),
    .stream_error(stream_error),
    .list_error(list_error),
    .status_busy(status_busy),
    .status_tone_done(status_tone_done),
    .status_singular(status_singular),
    .status_packet_done(status_packet_done),
    .status_error(status_error)
  );

  // schedule limits
  function automatic int last_packer_round();
    int last;
    last = 0;
    for (int j = 0; j < 16; j++) begin
      if (int'(RND_CYCLE[(G_KO*MAXMEMBERS+j)*8 +: 8]) > last) begin
        last = int'(RND_CYCLE[(G_KO*MAXMEMBERS+j)*8 +: 8]);
      end
    end
    return last;
  endfunction

  latency_limit: assert property (@(posedge clk) (LATENCY <= 80) && (LATENCY == last_packer_round() + 3));

  // tones are read from the input banks only in phase-0 cycles
  issue_grid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || func_rst_n !== 1'b1)
    (!tone_read || (phase == '0)));

  // every second word is written exactly LATENCY cycles after its tone's read
  write_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || func_rst_n !== 1'b1)
    (!word1_write || ($past(tone_read, LATENCY) && (word1_tone == $past(tone_read_index, LATENCY)))));

  // no memory enable in the cycle before or after a change of BIST_EN
  in_bist_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || tree_rst_n !== 1'b1)
    (($past(in_bist_en) == in_bist_en) || (!in_enables && !$past(in_enables))));
  out_bist_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || tree_rst_n !== 1'b1)
    (($past(out_bist_en) == out_bist_en) || (!out_enables && !$past(out_enables))));

endmodule
