module minv_datapath
  import minv_schedule_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [$clog2(INTERVAL)-1:0] phase,
  input  logic read_valid,
  input  logic [(LATENCY + 1) / INTERVAL:0] stage_valid,
  input  logic [255:0] brr,
  input  logic [7:0] bias_ahead,
  output logic [255:0] out_words,
  output logic out_singular
);

  localparam int PHASE_BITS = $clog2(INTERVAL);
  localparam int STAGES = (LATENCY + 1) / INTERVAL + 1;
  localparam int CYCLES = STAGES * INTERVAL;
  localparam int NORM_POSITION = NORM_CYCLE / INTERVAL;
  localparam int PACK_STAGE1 = int'(GRP_C1[G_KO*8 +: 8]);
  localparam int PACK_POSITION = PACK_STAGE1 / INTERVAL;
  localparam int PACK_LATE_POSITION = (PACK_STAGE1 + 1) / INTERVAL;
  localparam int SIGN_POSITION = int'(GLUE_CYCLE[3*8 +: 8]) / INTERVAL;

  // phase, one-hot and registered. It trails a jump of the phase counter by one cycle, which only
  // happens as reset ends, before any tone is in flight.
  logic [INTERVAL-1:0] phase_following;
  logic [INTERVAL-1:0] phase_hot;

  always_comb begin
    for (int q = 0; q < INTERVAL; q++) begin
      phase_following[q] = (phase == PHASE_BITS'((q + INTERVAL - 1) % INTERVAL));
    end
  end

  always_ff @(posedge clk) begin
    phase_hot <= phase_following;
  end

  // The schedule loads a register only for a tone in flight, so the datapath stands still in idle.
  // The lanes stay open, and their selects decode, from the cycle before a tone's bank read through
  // its last stage, and a load in cycle c of a tone waits for the valid bit of the stage that holds
  // cycle c.
  // Every gate is also open in reset, so that the layout's copies of a flop load its value before
  // the first tone.
  logic lanes_open;
  logic [INTERVAL-1:0] lane_phase;
  logic [CYCLES-1:0] tone_cycle;

  assign lanes_open = read_valid | (|stage_valid);
  assign lane_phase = phase_hot & {INTERVAL{lanes_open}};

  for (genvar c = 0; c < CYCLES; c++) begin : g_tone_cycle
    assign tone_cycle[c] = phase_hot[c % INTERVAL] & stage_valid[c / INTERVAL];
  end

  // normalized read register and operands
  logic [255:0] nrr;
  logic [3:0] input_shift;
  logic [POSITIONS-1:0][NVALUES-1:0][17:0] value_tap;
  logic [POSITIONS-1:0][NEXPONENTS-1:0][9:0] exponent_tap;
  logic [MULTIPLIERS-1:0][17:0] operand_a;
  logic [MULTIPLIERS-1:0][17:0] operand_b;

  minv_operand_mux u_operand_mux (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_phase(lane_phase),
    .tone_cycle(tone_cycle),
    .brr(brr),
    .value_tap(value_tap),
    .nrr(nrr),
    .input_shift(input_shift),
    .operand_a(operand_a),
    .operand_b(operand_b)
  );

  // lanes and group renormalizers
  logic [MULTIPLIERS-1:0][39:0] lane_sum;
  logic [MULTIPLIERS-1:0][5:0] lane_length;
  logic [MULTIPLIERS-1:0][18:0] lane_window;
  logic [MULTIPLIERS-1:0] lane_sticky;
  logic [V_M13I:0][17:0] group_value;
  logic [X_EN:0][9:0] group_exponent;

  minv_mul_tree u_mul_tree (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase_hot(phase_hot),
    .lanes_open(lanes_open),
    .lane_phase(lane_phase),
    .tone_cycle(tone_cycle),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .nrr(nrr),
    .exponent_tap(exponent_tap),
    .lane_sum(lane_sum),
    .lane_length(lane_length),
    .lane_window(lane_window),
    .lane_sticky(lane_sticky),
    .group_value(group_value),
    .group_exponent(group_exponent),
    .newton_x1(newton_x1)
  );

  // reciprocal
  logic [9:0] product_exp;
  logic [2:0] glue_en;
  logic [39:0] glue_raw;
  logic [17:0] newton_x1;
  logic [17:0] recip_m;
  logic [17:0] recip_x0;
  logic [17:0] recip_z0;
  logic [17:0] recip_z1;
  logic [17:0] recip_rs;
  logic [9:0] recip_epn;
  logic recip_psign;
  logic recip_pzero;

  assign product_exp = exponent_tap[NORM_POSITION][X_E1] + exponent_tap[NORM_POSITION][X_E3];

  // the glue takes y0, y1 and x2p, products 0, 2 and 3 of the schedule's newton tables
  localparam logic [3*8-1:0] GLUE_PRODUCT = {8'd3, 8'd2, 8'd0};

  for (genvar k = 0; k < 3; k++) begin : g_glue
    localparam int PRODUCT = int'(GLUE_PRODUCT[k*8 +: 8]);

    assign glue_en[k] = tone_cycle[int'(GLUE_CYCLE[PRODUCT*8 +: 8])];
  end

  always_comb begin
    glue_raw = '0;
    for (int k = 0; k < 3; k++) begin
      glue_raw = glue_raw | ({40{glue_en[k]}} & lane_sum[GLUE_LANE[int'(GLUE_PRODUCT[k*8 +: 8])*8 +: 8]]);
    end
  end

  minv_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .norm_en(tone_cycle[NORM_CYCLE]),
    .p_raw(lane_sum[NORM_LANE]),
    .p_rexp(product_exp),
    .m(recip_m),
    .x0(recip_x0),
    .epn(recip_epn),
    .psign(recip_psign),
    .pzero(recip_pzero),
    .glue_en(glue_en),
    .glue_raw(glue_raw),
    .psign_rs(exponent_tap[SIGN_POSITION][X_PSIGN][0]),
    .z0(recip_z0),
    .z1(recip_z1),
    .rs(recip_rs)
  );

  // store
  logic [NVALUES-1:0][17:0] value_in;
  logic [NEXPONENTS-1:0][9:0] exponent_in;

  always_comb begin
    value_in[V_M13I:0] = group_value;
    value_in[V_M] = recip_m;
    value_in[V_X0] = recip_x0;
    value_in[V_Z0] = recip_z0;
    value_in[V_X1] = newton_x1;
    value_in[V_Z1] = recip_z1;
    value_in[V_RS] = recip_rs;
  end

  always_comb begin
    exponent_in[X_EN:0] = group_exponent;
    exponent_in[X_EPN] = recip_epn;
    exponent_in[X_PSIGN] = 10'(recip_psign);
    exponent_in[X_PZERO] = 10'(recip_pzero);
    exponent_in[X_ISHIFT] = 10'(input_shift);
  end

  minv_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tone_cycle(tone_cycle),
    .value_in(value_in),
    .exponent_in(exponent_in),
    .value_tap(value_tap),
    .exponent_tap(exponent_tap)
  );

  // packer
  logic [15:0] pack_en;
  logic [15:0][15:0] pack_window;
  logic [15:0] pack_sticky;
  logic [15:0][5:0] pack_bl;

  for (genvar j = 0; j < 16; j++) begin : g_result
    localparam int ENTRY = G_KO * MAXMEMBERS + j;
    localparam int LANE = int'(CAP_LANE[ENTRY*8 +: 8]);

    // the packer keeps the top 16 bits of the lane's window, the rest goes into its sticky bit
    assign pack_en[j] = tone_cycle[int'(CAP_CYCLE[ENTRY*8 +: 8])];
    assign pack_window[j] = lane_window[LANE][18:3];
    assign pack_sticky[j] = lane_sticky[LANE] | (|lane_window[LANE][2:0]);
    assign pack_bl[j] = lane_length[LANE];
  end

  minv_packer u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tone_cycle(tone_cycle),
    .cap_en(pack_en),
    .cap_window(pack_window),
    .cap_sticky(pack_sticky),
    .cap_bl(pack_bl),
    .stage1(tone_cycle[PACK_STAGE1]),
    .exp_n(exponent_tap[PACK_POSITION][X_EN]),
    .exp_pn(exponent_tap[PACK_POSITION][X_EPN]),
    .bias_ahead(bias_ahead),
    .ishift(exponent_tap[PACK_LATE_POSITION][X_ISHIFT][3:0]),
    .pzero(exponent_tap[PACK_LATE_POSITION][X_PZERO][0]),
    .words(out_words),
    .singular(out_singular)
  );

  phase_one_hot: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> $onehot(phase_hot));
  glue_one_hot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(glue_en));

endmodule
