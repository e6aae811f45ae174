module minv_sequencer
  import minv_schedule_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  output logic [$clog2(INTERVAL)-1:0] phase,
  output logic phase_last,
  output logic phase_ready_off,

  input  logic [1:0] in_full,
  input  logic [1:0][6:0] snap_last_tone,
  input  logic [1:0][7:0] snap_bias,
  input  logic [1:0] snap_out_half,
  output logic release_valid,
  output logic release_half,

  output logic read_valid,
  output logic read_half,
  output logic [6:0] read_tone,

  output logic [7:0] bias_ahead,

  output logic write_valid,
  output logic write_word,
  output logic write_half,
  output logic [6:0] write_tone,

  output logic join_valid,
  output logic join_half,
  output logic [6:0] join_last_tone,

  output logic done_valid,
  output logic done_last,
  output logic pipe_busy,
  output logic [(LATENCY + 1) / INTERVAL:0] stage_valid
);

  localparam int PHASE_BITS = $clog2(INTERVAL);
  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(INTERVAL - 1);
  localparam logic [PHASE_BITS-1:0] READY_OFF_PHASE = PHASE_BITS'(INTERVAL - 3);

  // Cycles of a tone count from its read. Each strobe is registered, so it is
  // decoded one cycle before the cycle in which it is valid.
  localparam int BIAS_CYCLE = int'(GRP_C1[G_KO*8 +: 8]) + 1;
  localparam int WORD0_DECODE = LATENCY - 3;
  localparam int WORD1_DECODE = LATENCY - 2;
  localparam int DONE_DECODE = LATENCY;
  localparam int STAGES = (LATENCY + 1) / INTERVAL + 1;

  localparam int BIAS_STAGE = BIAS_CYCLE / INTERVAL;
  localparam int WORD0_STAGE = WORD0_DECODE / INTERVAL;
  localparam int WORD1_STAGE = WORD1_DECODE / INTERVAL;
  localparam int DONE_STAGE = DONE_DECODE / INTERVAL;
  localparam logic [PHASE_BITS-1:0] WORD0_PHASE = PHASE_BITS'(WORD0_DECODE % INTERVAL);
  localparam logic [PHASE_BITS-1:0] WORD1_PHASE = PHASE_BITS'(WORD1_DECODE % INTERVAL);
  localparam logic [PHASE_BITS-1:0] DONE_PHASE = PHASE_BITS'(DONE_DECODE % INTERVAL);

  logic [PHASE_BITS-1:0] phase_next;
  logic [1:0] readable;
  logic half_pointer;
  logic [6:0] tone;
  logic [6:0] slot_last_tone;
  logic [7:0] slot_bias;
  logic slot_out_half;
  logic tone_is_last;

  logic step_clk;
  logic [STAGES-1:0][6:0] stage_tone;
  logic [STAGES-1:0] stage_half;
  logic [BIAS_STAGE-1:0][7:0] stage_bias;
  logic [STAGES-1:0] stage_last;
  logic [STAGES-1:0][6:0] stage_last_tone;

  logic word0_now;
  logic word1_now;
  logic write_first;
  logic [6:0] write_last_tone;

  // free-running phase counter
  assign phase_next = phase_last ? '0 : phase + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      phase_last <= 1'b0;
      phase_ready_off <= 1'b0;
    end else begin
      phase <= phase_next;
      phase_last <= phase_next == LAST_PHASE;
      phase_ready_off <= phase_next == READY_OFF_PHASE;
    end
  end

  // issue grid, one tone read in every phase-0 cycle while a loaded half waits
  assign read_half = half_pointer;
  assign read_tone = tone;
  assign read_valid = phase_last & readable[read_half];
  assign release_valid = read_valid & tone_is_last;
  assign release_half = read_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readable <= 2'b00;
      half_pointer <= 1'b0;
      tone <= 7'd0;
    end else begin
      readable <= in_full;
      half_pointer <= half_pointer ^ release_valid;
      tone <= release_valid ? 7'd0 : tone + 7'(read_valid);
    end
  end

  // The read half's snapshot and its last-tone compare are registered in every cycle, so that the
  // stages load them from a register and not through the half select from the loader's snapshots.
  // half_pointer and tone change only at a slot's edge, and a half's snapshot is written only while
  // that half is not full, so in a slot that reads these registers hold exactly what the select gives.
  always_ff @(posedge clk) begin
    slot_last_tone <= snap_last_tone[half_pointer];
    slot_bias <= snap_bias[half_pointer];
    slot_out_half <= snap_out_half[half_pointer];
    tone_is_last <= tone == snap_last_tone[half_pointer];
  end

  // tone context, one stage per issue interval
  minv_clock_gate u_step_gate (
    .clk(clk),
    .enable(phase_last),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (phase_last) begin
      stage_valid <= {stage_valid[STAGES-2:0], read_valid};
    end
  end

  always_ff @(posedge step_clk) begin
    stage_tone <= {stage_tone[STAGES-2:0], tone};
    stage_half <= {stage_half[STAGES-2:0], slot_out_half};
    stage_bias <= {stage_bias[BIAS_STAGE-2:0], slot_bias};
    stage_last <= {stage_last[STAGES-2:0], tone_is_last};
    stage_last_tone <= {stage_last_tone[STAGES-2:0], slot_last_tone};
  end

  assign pipe_busy = |stage_valid;

  // The packer holds the exponent bias in a register of its own, loaded at the same step edge from the
  // stage ahead, so that the bias reaches its adder from beside it.
  assign bias_ahead = stage_bias[BIAS_STAGE-1];

  // output bank writes, word 0 at the banks in cycle LATENCY - 1 and word 1 in LATENCY
  assign word0_now = (phase == WORD0_PHASE) & stage_valid[WORD0_STAGE];
  assign word1_now = (phase == WORD1_PHASE) & stage_valid[WORD1_STAGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_word <= 1'b0;
    end else begin
      write_valid <= word0_now | word1_now;
      write_word <= word1_now;
    end
  end

  always_ff @(posedge clk) begin
    write_tone <= word1_now ? stage_tone[WORD1_STAGE] : stage_tone[WORD0_STAGE];
    write_half <= word1_now ? stage_half[WORD1_STAGE] : stage_half[WORD0_STAGE];
    write_first <= stage_tone[WORD0_STAGE] == 7'd0;
    write_last_tone <= stage_last_tone[WORD0_STAGE];
  end

  // a packet joins the read port's list with its first word
  assign join_valid = write_valid & ~write_word & write_first;
  assign join_half = write_half;
  assign join_last_tone = write_last_tone;

  // status strobe, valid in cycle LATENCY + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_last <= 1'b0;
    end else begin
      done_valid <= (phase == DONE_PHASE) & stage_valid[DONE_STAGE];
      done_last <= stage_last[DONE_STAGE];
    end
  end

  // Slot registers against the select they replace, and the loader's hold of a full half's snapshot.
  // They are written without implication, which the proof's front end does not read.
  slot_snapshot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
    !read_valid || ((slot_last_tone == snap_last_tone[read_half]) && (slot_bias == snap_bias[read_half])
      && (slot_out_half == snap_out_half[read_half]) && (tone_is_last == (tone == snap_last_tone[read_half]))));

  for (genvar half = 0; half < 2; half++) begin : g_snapshot_held
    snapshot_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
      !$past(in_full[half]) || ({snap_last_tone[half], snap_bias[half], snap_out_half[half]}
        == $past({snap_last_tone[half], snap_bias[half], snap_out_half[half]})));
  end

endmodule
