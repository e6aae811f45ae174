module minv_mul_tree
  import minv_schedule_pkg::*;
#(
  parameter int CYCLES = ((LATENCY + 1) / INTERVAL + 1) * INTERVAL
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [INTERVAL-1:0] phase_hot,
  input  logic lanes_open,
  input  logic [INTERVAL-1:0] lane_phase,
  input  logic [CYCLES-1:0] tone_cycle,
  input  logic [MULTIPLIERS-1:0][17:0] operand_a,
  input  logic [MULTIPLIERS-1:0][17:0] operand_b,
  input  logic [255:0] nrr,
  input  logic [POSITIONS-1:0][NEXPONENTS-1:0][9:0] exponent_tap,
  output logic [MULTIPLIERS-1:0][39:0] lane_sum,
  output logic [MULTIPLIERS-1:0][5:0] lane_length,
  output logic [MULTIPLIERS-1:0][18:0] lane_window,
  output logic [MULTIPLIERS-1:0] lane_sticky,
  output logic [V_M13I:0][17:0] group_value,
  output logic [X_EN:0][9:0] group_exponent,
  output logic [17:0] newton_x1
);

  localparam logic [9:0] INPUT_EXP = 10'(-15);
  localparam logic [9:0] PRODUCT_EXP = 10'(-30);
  localparam int COPY = 255;
  localparam int X1_LANE = int'(GLUE_LANE[8 +: 8]);
  localparam int X1_CYCLE = int'(GLUE_CYCLE[8 +: 8]) - 1;

  // the four groups before the packer, members contiguous in value order
  localparam int GROUPS = 4;
  localparam logic [GROUPS*8-1:0] GROUP_BASE = {
    8'(V_W22), 8'(V_D2), 8'(V_S11), 8'(V_D1)
  };
  localparam logic [GROUPS*8-1:0] GROUP_SIZE = {
    8'd16, 8'd9, 8'd5, 8'd13
  };
  localparam logic [GROUPS*8-1:0] GROUP_EXP = {
    8'(X_EN), 8'(X_E3), 8'(X_E2), 8'(X_E1)
  };

  // bl is one more than the highest bit that differs from the bit above it, which leaves the sign
  // bit off the path to every other bit
  function automatic logic [5:0] bit_length(logic [39:0] value);
    logic [38:0] change;
    logic [5:0] length;
    change = value[39:1] ^ value[38:0];
    length = '0;
    for (int i = 0; i < 39; i++) begin
      if (change[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  // kind of raw exponent of each member of a group
  function automatic logic [63:0] member_kinds(int group, int base, int size);
    logic [63:0] kinds;
    int value;
    kinds = '0;
    for (int j = 0; j < size; j++) begin
      value = base + j;
      if ((group == G_K1 && int'(CAP_LANE[(group*MAXMEMBERS+j)*8 +: 8]) == COPY) ||
          (group == G_K2 && value == V_D1SQ) || (group == G_K3 && value == V_D2) ||
          (group == G_KN && value <= V_W23I)) begin
        kinds[j*4 +: 4] = 4'd1;
      end
    end
    return kinds;
  endfunction

  // phases whose stage 1 holds the last term of a sum
  function automatic logic [INTERVAL-1:0] last_terms(int lane);
    logic [INTERVAL-1:0] mask;
    int next;
    for (int p = 0; p < INTERVAL; p++) begin
      next = lane * INTERVAL + (p + 1) % INTERVAL;
      mask[p] = LANE_VALID[lane*INTERVAL+p] && !(LANE_VALID[next] && !LANE_FIRST[next]);
    end
    return mask;
  endfunction

  // lanes
  for (genvar lane = 0; lane < MULTIPLIERS; lane++) begin : g_lane
    logic [39:0] product_sum;
    logic [39:0] product_carry;
    logic next_subtract;
    logic [39:0] pair_sum;
    logic [39:0] pair_carry;
    logic first;
    logic subtract;
    logic lane_clk;

    minv_clock_gate u_lane_gate (
      .clk(clk),
      .enable(lanes_open | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    // stage 1
    minv_booth_mul u_multiplier (
      .a(operand_a[lane]),
      .b(operand_b[lane]),
      .sum(product_sum),
      .carry(product_carry)
    );

    // a subtracted term leaves stage 1 inverted, so stage 2 only adds the two ones
    assign next_subtract = |(lane_phase & LANE_SUB[lane*INTERVAL +: INTERVAL]);

    always_ff @(posedge lane_clk) begin
      pair_sum <= product_sum ^ {40{next_subtract}};
      pair_carry <= product_carry ^ {40{next_subtract}};
      first <= |(lane_phase & LANE_FIRST[lane*INTERVAL +: INTERVAL]);
      subtract <= next_subtract;
    end

    // stage 2: base - sum - carry is base + ~sum + ~carry + 2, one in the free carry bit, one carried in
    logic [39:0] accumulator;
    logic [5:0] length;
    logic [39:0] base;
    logic [39:0] merged_sum;
    logic [39:0] majority;
    logic [39:0] merged_carry;
    logic [39:0] total;

    assign base = first ? '0 : accumulator;
    assign merged_sum = base ^ pair_sum ^ pair_carry;
    assign majority = (base & pair_sum) | (base & pair_carry) | (pair_sum & pair_carry);
    assign merged_carry = {majority[38:0], subtract};
    assign total = merged_sum + merged_carry + 40'(subtract);

    always_ff @(posedge lane_clk) begin
      accumulator <= total;
      length <= bit_length(total);
    end

    assign lane_sum[lane] = accumulator;
    assign lane_length[lane] = length;

    // one normalization of the finished sum serves every capture from this lane
    minv_align #(
      .OUT_W(18)
    ) u_align (
      .raw(accumulator),
      .bit_length(length),
      .window(lane_window[lane]),
      .sticky(lane_sticky[lane])
    );

    // x1 = min(floor(x0 z0 / 2^16), 131071) is clamped from the sum as stage 2 forms it, because the
    // clamp alone would be a stage far shorter than half the period
    if (lane == X1_LANE) begin : g_newton
      logic x1_clk;
      logic signed [23:0] scaled;
      logic [17:0] x1;

      minv_clock_gate u_gate (
        .clk(clk),
        .enable(tone_cycle[X1_CYCLE] | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(x1_clk)
      );

      assign scaled = total[39:16];

      always_ff @(posedge x1_clk) begin
        x1 <= (scaled > 24'sd131071) ? 18'd131071 : scaled[17:0];
      end

      assign newton_x1 = x1;
    end
  end

  // group renormalizers
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int BASE = int'(GROUP_BASE[g*8 +: 8]);
    localparam int SIZE = int'(GROUP_SIZE[g*8 +: 8]);
    localparam int STAGE1 = int'(GRP_C1[g*8 +: 8]);
    localparam int POSITION = STAGE1 / INTERVAL;

    logic [9:0] e1;
    logic [9:0] e2;
    logic [9:0] e3;
    logic [SIZE-1:0] cap_en;
    logic [SIZE-1:0][18:0] cap_window;
    logic [SIZE-1:0] cap_sticky;
    logic [SIZE-1:0][5:0] cap_bl;
    logic [1:0][9:0] kind_exp;
    logic [1:0][9:0] kind_held;
    logic [SIZE-1:0][17:0] mant;
    logic [9:0] exp;

    assign e1 = exponent_tap[POSITION][X_E1];
    assign e2 = exponent_tap[POSITION][X_E2];
    assign e3 = exponent_tap[POSITION][X_E3];

    for (genvar j = 0; j < SIZE; j++) begin : g_member
      localparam int ENTRY = g * MAXMEMBERS + j;
      localparam int CYCLE = int'(CAP_CYCLE[ENTRY*8 +: 8]);
      localparam int LANE = int'(CAP_LANE[ENTRY*8 +: 8]);
      localparam int VALUE = BASE + j;

      assign cap_en[j] = tone_cycle[CYCLE];

      if (LANE == COPY) begin : g_copy
        localparam int SOURCE = int'(CAP_BRR[ENTRY*8 +: 8]);

        logic [39:0] copy_raw;

        assign copy_raw = 40'($signed(nrr[16*SOURCE +: 16]));
        assign cap_bl[j] = bit_length(copy_raw);

        minv_align #(
          .OUT_W(18)
        ) u_align (
          .raw(copy_raw),
          .bit_length(cap_bl[j]),
          .window(cap_window[j]),
          .sticky(cap_sticky[j])
        );
      end else begin : g_product
        localparam logic [INTERVAL-1:0] LAST = last_terms(LANE);

        assign cap_window[j] = lane_window[LANE];
        assign cap_sticky[j] = lane_sticky[LANE];
        assign cap_bl[j] = lane_length[LANE];

        capture_finished_sum: assert property (@(posedge clk) disable iff (!rst_n)
          cap_en[j] && $past(rst_n, 3) |-> $past(|(phase_hot & LAST), 2));
      end

      assign group_value[VALUE] = mant[j];
    end

    // raw exponents from the groups of earlier levels, two kinds a group; kind 1 is the copies in K1,
    // d1sq in K2, d2 in K3 and the W values in KN
    if (g == G_K1) begin : g_k1
      assign kind_exp[0] = PRODUCT_EXP;
      assign kind_exp[1] = INPUT_EXP;
      assign kind_held = kind_exp;
    end else if (g == G_K2) begin : g_k2
      logic [9:0] e1_held;
      logic hold_clk;

      minv_clock_gate u_hold_gate (
        .clk(clk),
        .enable(tone_cycle[STAGE1] | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        e1_held <= e1;
      end

      assign kind_exp[0] = e1 + INPUT_EXP;
      assign kind_exp[1] = e1 + e1;
      assign kind_held[0] = e1_held + INPUT_EXP;
      assign kind_held[1] = e1_held + e1_held;
    end else if (g == G_K3) begin : g_k3
      logic [9:0] e1_held;
      logic [9:0] e2_held;
      logic hold_clk;

      minv_clock_gate u_hold_gate (
        .clk(clk),
        .enable(tone_cycle[STAGE1] | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        e1_held <= e1;
        e2_held <= e2;
      end

      assign kind_exp[0] = e1 + e2;
      assign kind_exp[1] = e2 + e2;
      assign kind_held[0] = e1_held + e2_held;
      assign kind_held[1] = e2_held + e2_held;
    end else begin : g_kn
      logic [9:0] e1_held;
      logic [9:0] e2_held;
      logic [9:0] e3_held;
      logic hold_clk;

      minv_clock_gate u_hold_gate (
        .clk(clk),
        .enable(tone_cycle[STAGE1] | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        e1_held <= e1;
        e2_held <= e2;
        e3_held <= e3;
      end

      assign kind_exp[0] = e3 + e1;
      assign kind_exp[1] = e2 + e2;
      assign kind_held[0] = e3_held + e1_held;
      assign kind_held[1] = e2_held + e2_held;
    end

    minv_renorm #(
      .GROUP(g),
      .MEMBERS(SIZE),
      .KINDS(2),
      .KIND((SIZE * 4)'(member_kinds(g, BASE, SIZE)))
    ) u_renorm (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .tone_cycle(tone_cycle),
      .cap_en(cap_en),
      .cap_window(cap_window),
      .cap_sticky(cap_sticky),
      .cap_bl(cap_bl),
      .stage1(tone_cycle[STAGE1]),
      .kind_exp(kind_exp),
      .kind_held(kind_held),
      .exp_early(),
      .mant(mant),
      .exp(exp)
    );

    assign group_exponent[GROUP_EXP[g*8 +: 8]] = exp;
  end

endmodule
