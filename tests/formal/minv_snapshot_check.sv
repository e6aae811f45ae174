module minv_snapshot_check (
  input logic clk,
  input logic rst_n,
  input logic early_rst_n,
  input logic [127:0] s_axis_tdata,
  input logic s_axis_tvalid,
  input logic s_axis_tlast,
  input logic s_axis_tuser,
  input logic phase_last,
  input logic phase_ready_off,
  input logic release_valid,
  input logic release_half
);

  logic s_axis_tready;
  logic [1:0] in_full;
  logic [1:0][6:0] snap_last_tone;
  logic [1:0][7:0] snap_bias;
  logic [1:0] snap_out_half;
  logic write_valid;
  logic write_half;
  logic [6:0] write_tone;
  logic write_beat;
  logic write_zero;
  logic [127:0] write_data;
  logic load_busy;
  logic error;
  logic started;

  minv_stream_in u_stream_in (
    .clk(clk),
    .rst_n(rst_n),
    .early_rst_n(early_rst_n),
    .scan_en(1'b0),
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
    .write_valid(write_valid),
    .write_half(write_half),
    .write_tone(write_tone),
    .write_beat(write_beat),
    .write_zero(write_zero),
    .write_data(write_data),
    .load_busy(load_busy),
    .error(error)
  );

  // the run starts in reset, then the stream, the sequencer's strobes and reset are free
  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  power_on_reset: assume property (@(posedge clk) started || !rst_n);

  // the sequencer's assumption on the loader: a half's snapshot holds while that half is full
  for (genvar half = 0; half < 2; half++) begin : g_half
    snapshot_held: assert property (@(posedge clk) disable iff (!rst_n)
      !$past(in_full[half]) || ({snap_last_tone[half], snap_bias[half], snap_out_half[half]}
        == $past({snap_last_tone[half], snap_bias[half], snap_out_half[half]})));
    filled_each_half: cover property (@(posedge clk) disable iff (!rst_n) in_full[half]);
  end

endmodule
