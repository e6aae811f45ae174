module minv_slot_check
  import minv_schedule_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [1:0] in_full,
  input logic [1:0][6:0] snap_last_tone,
  input logic [1:0][7:0] snap_bias,
  input logic [1:0] snap_out_half
);

  logic started;
  logic [$clog2(INTERVAL)-1:0] phase;
  logic phase_last;
  logic phase_ready_off;
  logic release_valid;
  logic release_half;
  logic read_valid;
  logic read_half;
  logic [6:0] read_tone;
  logic [7:0] bias_ahead;
  logic write_valid;
  logic write_word;
  logic write_half;
  logic [6:0] write_tone;
  logic join_valid;
  logic join_half;
  logic [6:0] join_last_tone;
  logic done_valid;
  logic done_last;
  logic pipe_busy;
  logic [(LATENCY + 1) / INTERVAL:0] stage_valid;

  minv_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .write_valid(write_valid),
    .write_word(write_word),
    .write_half(write_half),
    .write_tone(write_tone),
    .join_valid(join_valid),
    .join_half(join_half),
    .join_last_tone(join_last_tone),
    .done_valid(done_valid),
    .done_last(done_last),
    .pipe_busy(pipe_busy),
    .stage_valid(stage_valid)
  );

  // the run starts in reset, then inputs and reset are free
  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  power_on_reset: assume property (@(posedge clk) started || !rst_n);

  // the loader writes a half's snapshot only while that half is not full
  for (genvar half = 0; half < 2; half++) begin : g_loader
    snapshot_held: assume property (@(posedge clk) disable iff (!rst_n)
      !$past(in_full[half]) || ({snap_last_tone[half], snap_bias[half], snap_out_half[half]}
        == $past({snap_last_tone[half], snap_bias[half], snap_out_half[half]})));
  end

  // a read of each half and a release are reachable
  read_each_half: cover property (@(posedge clk) disable iff (!rst_n) read_valid && read_half);
  release_each_half: cover property (@(posedge clk) disable iff (!rst_n) release_valid && release_half);

endmodule
