module minv_renorm #(
  parameter int MEMBERS = 4,
  parameter int OUT_W = 18
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [MEMBERS-1:0] cap_en,
  input  logic [MEMBERS-1:0][39:0] cap_raw,
  input  logic [MEMBERS-1:0][5:0] cap_bl,
  input  logic stage1,
  input  logic [MEMBERS-1:0][9:0] raw_exp,
  input  logic force_zero,
  output logic [9:0] exp_early,
  output logic [MEMBERS-1:0][OUT_W-1:0] mant,
  output logic [9:0] exp
);

  localparam int LEAVES = 1 << (2 * (($clog2(MEMBERS) + 1) / 2));
  localparam int INNER = (LEAVES - 1) / 3;
  localparam logic signed [10:0] LOWEST = 11'sh400;
  localparam logic signed [10:0] TOP_BIT = 11'(OUT_W - 1);
  localparam logic [OUT_W-1:0] LARGEST = {1'b0, {(OUT_W - 1){1'b1}}};

  // member captures, aligned to the leading bit so only OUT_W + 1 bits and a sticky bit are kept.
  // Members taken from one lane output see the same nets, so their aligners merge once flattened.
  logic [MEMBERS-1:0][OUT_W:0] window;
  logic [MEMBERS-1:0] window_sticky;
  logic [MEMBERS-1:0][5:0] bit_length;

  for (genvar j = 0; j < MEMBERS; j++) begin : g_capture
    logic capture_clk;
    logic [OUT_W:0] aligned;
    logic aligned_sticky;
    logic [OUT_W:0] window_q;
    logic sticky_q;
    logic [5:0] bit_length_q;

    minv_align #(
      .OUT_W(OUT_W)
    ) u_align (
      .raw(cap_raw[j]),
      .bit_length(cap_bl[j]),
      .window(aligned),
      .sticky(aligned_sticky)
    );

    minv_clock_gate u_gate (
      .clk(clk),
      .enable(cap_en[j]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      window_q <= aligned;
      sticky_q <= aligned_sticky;
      bit_length_q <= cap_bl[j];
    end

    assign window[j] = window_q;
    assign window_sticky[j] = sticky_q;
    assign bit_length[j] = bit_length_q;
  end

  // stage 1: each member's top bit less OUT_W - 1, and the largest of them
  logic signed [10:0] node [INNER+LEAVES];
  logic [MEMBERS-1:0][10:0] member_top;

  for (genvar j = 0; j < LEAVES; j++) begin : g_leaf
    if (j < MEMBERS) begin : g_member
      assign member_top[j] = $signed({raw_exp[j][9], raw_exp[j]}) + $signed({5'd0, bit_length[j]}) - TOP_BIT;
      assign node[INNER+j] = member_top[j];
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
    .enable(stage1),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    exp_early <= node[0][9:0];
  end

  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= 1'b0;
    end else begin
      stage2 <= stage1;
    end
  end

  // stage 2: each window shifted right by its distance below the group's top bit, then rounded
  logic [MEMBERS-1:0][10:0] distance;

  if (MEMBERS == 1) begin : g_single
    assign distance = '0;
  end else begin : g_several
    logic [MEMBERS-1:0][10:0] member_top_q;

    always_ff @(posedge stage1_clk) begin
      member_top_q <= member_top;
    end

    for (genvar j = 0; j < MEMBERS; j++) begin : g_distance
      assign distance[j] = {exp_early[9], exp_early} - member_top_q[j];
    end
  end

  logic [MEMBERS-1:0][OUT_W-1:0] rounded;

  for (genvar j = 0; j < MEMBERS; j++) begin : g_member
    logic vanish;
    logic [4:0] amount;
    logic [OUT_W:0] shifted;
    logic [OUT_W:0] dropped_mask;
    logic [OUT_W-1:0] truncated;
    logic guard;
    logic sticky;
    logic increment;

    // a window OUT_W or more bits below the top rounds to zero
    assign vanish = distance[j] > 11'(OUT_W - 1);
    assign amount = vanish ? 5'd0 : distance[j][4:0];
    assign shifted = $signed(window[j]) >>> amount;
    assign dropped_mask = ~({(OUT_W + 1){1'b1}} << amount);
    assign truncated = shifted[OUT_W:1];
    assign guard = shifted[0];
    assign sticky = window_sticky[j] || (|(window[j] & dropped_mask));
    assign increment = guard && (sticky || truncated[0]);

    // a round-up of the largest mantissa saturates, which leaves it as it is
    always_comb begin
      if (force_zero || vanish) begin
        rounded[j] = '0;
      end else if (increment && (truncated != LARGEST)) begin
        rounded[j] = truncated + 1'b1;
      end else begin
        rounded[j] = truncated;
      end
    end
  end

  logic stage2_clk;

  minv_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage2),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    mant <= rounded;
    exp <= exp_early;
  end

endmodule
