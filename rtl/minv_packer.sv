module minv_packer
  import minv_schedule_pkg::*;
#(
  parameter int CYCLES = ((LATENCY + 1) / INTERVAL + 1) * INTERVAL
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [CYCLES-1:0] tone_cycle,
  input  logic [15:0] cap_en,
  input  logic [15:0][15:0] cap_window,
  input  logic [15:0] cap_sticky,
  input  logic [15:0][5:0] cap_bl,
  input  logic stage1,
  input  logic [9:0] exp_n,
  input  logic [9:0] exp_pn,
  input  logic [7:0] bias_ahead,
  input  logic [3:0] ishift,
  input  logic pzero,
  output logic [255:0] words,
  output logic singular
);

  logic [9:0] group_exp;
  logic [15:0][14:0] mantissas;
  logic [9:0] unused_exp;
  logic [9:0] raw_exp;
  logic [9:0] raw_held;
  logic hold_clk;
  logic [9:0] exp_n_held;
  logic [9:0] exp_pn_held;

  // results carry EN + Er, with Er = -16 - EPn; the units take copies of the taps held since stage 1
  minv_clock_gate u_hold_gate (
    .clk(clk),
    .enable(stage1 | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    exp_n_held <= exp_n;
    exp_pn_held <= exp_pn;
  end

  assign raw_exp = exp_n - exp_pn - 10'd16;
  assign raw_held = exp_n_held - exp_pn_held - 10'd16;

  minv_renorm #(
    .GROUP(G_KO),
    .MEMBERS(16),
    .OUT_W(15)
  ) u_renorm (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tone_cycle(tone_cycle),
    .cap_en(cap_en),
    .cap_window(cap_window),
    .cap_sticky(cap_sticky),
    .cap_bl(cap_bl),
    .stage1(stage1),
    .kind_exp(raw_exp),
    .kind_held(raw_held),
    .exp_early(group_exp),
    .mant(mantissas),
    .exp(unused_exp)
  );

  // The bias loads with the sequencer's stage step for the tone that the packer serves next: the step
  // edge after its last cycle in the stage ahead.
  localparam int BIAS_LOAD = (int'(GRP_C1[G_KO*8 +: 8]) + 1) / INTERVAL * INTERVAL - 1;

  logic bias_clk;
  logic [7:0] bias;

  minv_clock_gate u_bias_gate (
    .clk(clk),
    .enable(tone_cycle[BIAS_LOAD] | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    bias <= bias_ahead;
  end

  // input scaling undone and bias added; a tone whose field would leave eight bits is written as singular
  logic signed [11:0] biased;
  logic out_of_range;
  logic zero_tone;
  logic [7:0] exponent_field;

  assign biased = $signed({{2{group_exp[9]}}, group_exp}) + $signed({8'd0, ishift}) + $signed({{4{bias[7]}}, bias});
  assign out_of_range = biased > 12'sd127 || biased < -12'sd128;
  assign zero_tone = pzero | out_of_range;

  always_comb begin
    if (zero_tone) begin
      exponent_field = 8'h00;
    end else begin
      exponent_field = biased[7:0];
    end
  end

  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= 1'b0;
    end else begin
      stage2 <= stage1;
    end
  end

  logic stage2_clk;
  logic [7:0] exponent_q;

  minv_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage2 | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      singular <= 1'b0;
    end else begin
      singular <= zero_tone;
    end
  end

  always_ff @(posedge stage2_clk) begin
    exponent_q <= exponent_field;
  end

  // word 0 then word 1; a singular tone gives zero mantissas, whatever its units rounded
  logic [15:0][14:0] results;

  assign results = singular ? '0 : mantissas;
  assign words[127:0] = {exponent_q, results[7:0]};
  assign words[255:128] = {7'd0, singular, results[15:8]};

endmodule
