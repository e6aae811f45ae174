module minv_slot_miter
  import minv_schedule_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [1:0] in_full,
  input logic [1:0][6:0] snap_last_tone,
  input logic [1:0][7:0] snap_bias,
  input logic [1:0] snap_out_half
);

  localparam int STAGES = (LATENCY + 1) / INTERVAL + 1;
  localparam int BIAS_STAGE = (int'(GRP_C1[G_KO*8 +: 8]) + 1) / INTERVAL;

  typedef struct packed {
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
    logic [STAGES-1:0] stage_valid;
  } ports_t;

  ports_t reference;
  ports_t revised;
  logic started;

  minv_sequencer_reference u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .phase(reference.phase),
    .phase_last(reference.phase_last),
    .phase_ready_off(reference.phase_ready_off),
    .in_full(in_full),
    .snap_last_tone(snap_last_tone),
    .snap_bias(snap_bias),
    .snap_out_half(snap_out_half),
    .release_valid(reference.release_valid),
    .release_half(reference.release_half),
    .read_valid(reference.read_valid),
    .read_half(reference.read_half),
    .read_tone(reference.read_tone),
    .bias_ahead(reference.bias_ahead),
    .write_valid(reference.write_valid),
    .write_word(reference.write_word),
    .write_half(reference.write_half),
    .write_tone(reference.write_tone),
    .join_valid(reference.join_valid),
    .join_half(reference.join_half),
    .join_last_tone(reference.join_last_tone),
    .done_valid(reference.done_valid),
    .done_last(reference.done_last),
    .pipe_busy(reference.pipe_busy),
    .stage_valid(reference.stage_valid)
  );

  minv_sequencer u_revised (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .phase(revised.phase),
    .phase_last(revised.phase_last),
    .phase_ready_off(revised.phase_ready_off),
    .in_full(in_full),
    .snap_last_tone(snap_last_tone),
    .snap_bias(snap_bias),
    .snap_out_half(snap_out_half),
    .release_valid(revised.release_valid),
    .release_half(revised.release_half),
    .read_valid(revised.read_valid),
    .read_half(revised.read_half),
    .read_tone(revised.read_tone),
    .bias_ahead(revised.bias_ahead),
    .write_valid(revised.write_valid),
    .write_word(revised.write_word),
    .write_half(revised.write_half),
    .write_tone(revised.write_tone),
    .join_valid(revised.join_valid),
    .join_half(revised.join_half),
    .join_last_tone(revised.join_last_tone),
    .done_valid(revised.done_valid),
    .done_last(revised.done_last),
    .pipe_busy(revised.pipe_busy),
    .stage_valid(revised.stage_valid)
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

  // Outputs that their loads always take are equal in every cycle, the others in each cycle in which
  // their strobe or their stage is valid.
  always_equal: assert property (@(posedge clk) disable iff (!rst_n)
    (reference.phase == revised.phase) && (reference.phase_last == revised.phase_last)
      && (reference.phase_ready_off == revised.phase_ready_off) && (reference.release_valid == revised.release_valid)
      && (reference.release_half == revised.release_half) && (reference.read_valid == revised.read_valid)
      && (reference.read_half == revised.read_half) && (reference.read_tone == revised.read_tone)
      && (reference.write_valid == revised.write_valid) && (reference.write_word == revised.write_word)
      && (reference.join_valid == revised.join_valid)
      && (reference.done_valid == revised.done_valid) && (reference.pipe_busy == revised.pipe_busy)
      && (reference.stage_valid == revised.stage_valid));
  write_equal: assert property (@(posedge clk) disable iff (!rst_n)
    !revised.write_valid || ((reference.write_tone == revised.write_tone) && (reference.write_half == revised.write_half)));
  join_equal: assert property (@(posedge clk) disable iff (!rst_n)
    !revised.join_valid || ((reference.join_half == revised.join_half) && (reference.join_last_tone == revised.join_last_tone)));
  done_equal: assert property (@(posedge clk) disable iff (!rst_n)
    !revised.done_valid || (reference.done_last == revised.done_last));
  bias_equal: assert property (@(posedge clk) disable iff (!rst_n)
    !revised.stage_valid[BIAS_STAGE-1] || (reference.bias_ahead == revised.bias_ahead));

  // every valid stage holds the same tone context in both
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    stage_equal: assert property (@(posedge clk) disable iff (!rst_n)
      !revised.stage_valid[stage] || ((u_reference.stage_tone[stage] == u_revised.stage_tone[stage])
        && (u_reference.stage_half[stage] == u_revised.stage_half[stage])
        && (u_reference.stage_last[stage] == u_revised.stage_last[stage])
        && (u_reference.stage_last_tone[stage] == u_revised.stage_last_tone[stage])));
  end

  for (genvar stage = 0; stage < BIAS_STAGE; stage++) begin : g_bias_stage
    bias_stage_equal: assert property (@(posedge clk) disable iff (!rst_n)
      !revised.stage_valid[stage] || (u_reference.stage_bias[stage] == u_revised.stage_bias[stage]));
  end

  // a packet's last tone reaches the status strobe, and a packet of each output half joins the read port
  packet_done: cover property (@(posedge clk) disable iff (!rst_n) revised.done_valid && revised.done_last);
  join_each_half: cover property (@(posedge clk) disable iff (!rst_n) revised.join_valid && revised.join_half);

endmodule
