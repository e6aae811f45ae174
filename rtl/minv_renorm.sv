module minv_renorm
  import minv_schedule_pkg::*;
#(
  parameter int CYCLES = ((LATENCY + 1) / INTERVAL + 1) * INTERVAL,
  parameter int GROUP = 0,
  parameter int MEMBERS = 4,
  parameter int OUT_W = 18,
  parameter int KINDS = 1,
  parameter logic [MEMBERS*4-1:0] KIND = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [CYCLES-1:0] tone_cycle,
  input  logic [MEMBERS-1:0] cap_en,
  input  logic [MEMBERS-1:0][OUT_W:0] cap_window,
  input  logic [MEMBERS-1:0] cap_sticky,
  input  logic [MEMBERS-1:0][5:0] cap_bl,
  input  logic stage1,
  input  logic [KINDS-1:0][9:0] kind_exp,
  input  logic [KINDS-1:0][9:0] kind_held,
  output logic [9:0] exp_early,
  output logic [MEMBERS-1:0][OUT_W-1:0] mant,
  output logic [9:0] exp
);

  localparam int UNITS = int'(GRP_UNITS[GROUP*8 +: 8]);
  localparam int LEAVES = 1 << (2 * (($clog2(MEMBERS) + 1) / 2));
  localparam int INNER = (LEAVES - 1) / 3;
  localparam logic signed [10:0] LOWEST = 11'sh400;
  localparam logic signed [10:0] TOP_BIT = 11'(OUT_W - 1);
  localparam logic [OUT_W-1:0] LARGEST = {1'b0, {(OUT_W - 1){1'b1}}};

  function automatic int kind_of(int member);
    return int'(KIND[member*4 +: 4]);
  endfunction

  function automatic int round_cycle(int member);
    return int'(RND_CYCLE[(GROUP*MAXMEMBERS+member)*8 +: 8]);
  endfunction

  function automatic int unit_of(int member);
    return int'(RND_UNIT[(GROUP*MAXMEMBERS+member)*8 +: 8]);
  endfunction

  // member captures: the lane has already aligned each sum to its leading bit, so OUT_W + 1 bits and a
  // sticky bit are kept with the bit length
  logic [MEMBERS-1:0][OUT_W:0] window;
  logic [MEMBERS-1:0] window_sticky;
  logic [MEMBERS-1:0][5:0] bit_length;

  for (genvar j = 0; j < MEMBERS; j++) begin : g_capture
    logic capture_clk;
    logic [OUT_W:0] window_q;
    logic sticky_q;
    logic [5:0] bit_length_q;

    minv_clock_gate u_gate (
      .clk(clk),
      .enable(cap_en[j] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      window_q <= cap_window[j];
      sticky_q <= cap_sticky[j];
      bit_length_q <= cap_bl[j];
    end

    assign window[j] = window_q;
    assign window_sticky[j] = sticky_q;
    assign bit_length[j] = bit_length_q;
  end

  // stage 1: each member's top bit less OUT_W - 1, and the largest of them
  logic signed [10:0] node [INNER+LEAVES];

  for (genvar j = 0; j < LEAVES; j++) begin : g_leaf
    if (j < MEMBERS) begin : g_member
      logic [9:0] raw_exp;

      assign raw_exp = kind_exp[kind_of(j)];
      assign node[INNER+j] = $signed({raw_exp[9], raw_exp}) + $signed({5'd0, bit_length[j]}) - TOP_BIT;
    end else begin : g_pad
      assign node[INNER+j] = LOWEST;
    end
  end

  // four-way maxima from six parallel compares; ties go to the lower index
  for (genvar k = 0; k < INNER; k++) begin : g_max
    logic signed [10:0] v0;
    logic signed [10:0] v1;
    logic signed [10:0] v2;
    logic signed [10:0] v3;
    logic ge01;
    logic ge02;
    logic ge03;
    logic ge12;
    logic ge13;
    logic ge23;
    logic [3:0] pick;

    assign v0 = node[4*k+1];
    assign v1 = node[4*k+2];
    assign v2 = node[4*k+3];
    assign v3 = node[4*k+4];
    assign ge01 = v0 >= v1;
    assign ge02 = v0 >= v2;
    assign ge03 = v0 >= v3;
    assign ge12 = v1 >= v2;
    assign ge13 = v1 >= v3;
    assign ge23 = v2 >= v3;
    assign pick[0] = ge01 && ge02 && ge03;
    assign pick[1] = !ge01 && ge12 && ge13;
    assign pick[2] = !ge02 && !ge12 && ge23;
    assign pick[3] = !ge03 && !ge13 && !ge23;
    assign node[k] = ({11{pick[0]}} & v0) | ({11{pick[1]}} & v1) | ({11{pick[2]}} & v2) | ({11{pick[3]}} & v3);
  end

  logic stage1_clk;

  minv_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage1 | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    exp_early <= node[0][9:0];
  end

  logic stage2;
  logic stage2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= 1'b0;
    end else begin
      stage2 <= stage1;
    end
  end

  minv_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage2 | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    exp <= exp_early;
  end

  // the group's top bit as seen from each kind of raw exponent. The units may round a member in a later
  // interval than stage 1, when the store taps have moved on, so they take the raw exponents from copies
  // of the taps held since stage 1.
  logic [KINDS-1:0][10:0] kind_reach;

  for (genvar k = 0; k < KINDS; k++) begin : g_kind
    assign kind_reach[k] = {exp_early[9], exp_early} + TOP_BIT - {kind_held[k][9], kind_held[k]};
  end

  // Each member's round is decoded a cycle ahead, which keeps the stage valid bits off the units'
  // paths. The picks are low with no tone in flight, so the pick muxes stand still.
  logic [MEMBERS-1:0] pick;

  for (genvar j = 0; j < MEMBERS; j++) begin : g_pick
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick[j] <= 1'b0;
      end else begin
        pick[j] <= tone_cycle[round_cycle(j) - 1];
      end
    end
  end

  // shift-and-round units, each taking the members of its phases in turn
  logic [UNITS-1:0][OUT_W-1:0] rounded;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic [OUT_W:0] pick_window;
    logic pick_sticky;
    logic [5:0] pick_length;
    logic [10:0] pick_reach;
    logic [10:0] distance;
    logic vanish;
    logic [4:0] amount;
    logic [OUT_W:0] shifted;
    logic [OUT_W:0] dropped_mask;
    logic [OUT_W-1:0] truncated;
    logic guard;
    logic sticky;
    logic increment;

    always_comb begin
      pick_window = '0;
      pick_sticky = 1'b0;
      pick_length = '0;
      pick_reach = '0;
      for (int j = 0; j < MEMBERS; j++) begin
        if (unit_of(j) == u && pick[j]) begin
          pick_window = pick_window | window[j];
          pick_sticky = pick_sticky | window_sticky[j];
          pick_length = pick_length | bit_length[j];
          pick_reach = pick_reach | kind_reach[kind_of(j)];
        end
      end
    end

    // distance of the member's leading bit below the group's, never negative
    assign distance = pick_reach - {5'd0, pick_length};

    // a window OUT_W or more bits below the top rounds to zero
    assign vanish = distance > 11'(OUT_W - 1);
    assign amount = vanish ? 5'd0 : distance[4:0];
    assign shifted = $signed(pick_window) >>> amount;
    assign dropped_mask = ~({(OUT_W + 1){1'b1}} << amount);
    assign truncated = shifted[OUT_W:1];
    assign guard = shifted[0];
    assign sticky = pick_sticky || (|(pick_window & dropped_mask));
    assign increment = guard && (sticky || truncated[0]);

    // a round-up of the largest mantissa saturates, which leaves it as it is
    always_comb begin
      if (vanish) begin
        rounded[u] = '0;
      end else if (increment && (truncated != LARGEST)) begin
        rounded[u] = truncated + 1'b1;
      end else begin
        rounded[u] = truncated;
      end
    end
  end

  // each member's mantissa is loaded in its unit's phase
  for (genvar j = 0; j < MEMBERS; j++) begin : g_member
    logic round_clk;
    logic [OUT_W-1:0] mant_q;

    minv_clock_gate u_gate (
      .clk(clk),
      .enable(pick[j] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(round_clk)
    );

    always_ff @(posedge round_clk) begin
      mant_q <= rounded[unit_of(j)];
    end

    assign mant[j] = mant_q;
  end

endmodule
