module minv_recip
  import minv_schedule_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic norm_en,
  input  logic [39:0] p_raw,
  input  logic [9:0] p_rexp,
  output logic [17:0] m,
  output logic [17:0] x0,
  output logic [9:0] epn,
  output logic psign,
  output logic pzero,
  input  logic [2:0] glue_en,
  input  logic [39:0] glue_raw,
  input  logic psign_rs,
  output logic [17:0] z0,
  output logic [17:0] z1,
  output logic [17:0] rs
);

  localparam logic [17:0] HALF = 18'h1_0000;

  // normalizer stage 1: magnitude and its bit length
  logic [39:0] magnitude;
  logic [5:0] length;

  assign magnitude = p_raw[39] ? 40'(-p_raw) : p_raw;

  always_comb begin
    length = '0;
    for (int i = 0; i < 40; i++) begin
      if (magnitude[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  logic norm_clk;
  logic [39:0] magnitude_q;
  logic [5:0] length_q;
  logic sign_q;
  logic [9:0] rexp_q;

  minv_clock_gate u_norm_gate (
    .clk(clk),
    .enable(norm_en | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    magnitude_q <= magnitude;
    length_q <= length;
    sign_q <= p_raw[39];
    rexp_q <= p_rexp;
  end

  logic norm_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_stage2 <= 1'b0;
    end else begin
      norm_stage2 <= norm_en;
    end
  end

  // normalizer stage 2: leading one to bit 39, round, seed lookup
  logic [39:0] normalized;
  logic [6:0] seed_index;
  logic [17:0] seed;
  logic round_up;
  logic overflow;
  logic zero;
  logic [17:0] mantissa;
  logic [9:0] exponent;

  assign normalized = magnitude_q << (6'd40 - length_q);
  assign round_up = normalized[22] && ((|normalized[21:0]) || normalized[23]);
  assign overflow = &normalized[39:22];
  assign zero = (length_q == 6'd0);

  assign seed_index = normalized[38:32];

  // a round-up into the next power of two takes the first seed, chosen after the lookup
  // to keep it off the table's address path
  always_comb begin
    if (overflow) begin
      seed = SEED[17:0];
    end else begin
      seed = SEED[32'(seed_index)*18 +: 18];
    end
  end

  // a zero product and a round-up to 2^17 both leave 1/2
  always_comb begin
    if (zero || overflow) begin
      mantissa = HALF;
    end else begin
      mantissa = {1'b0, normalized[39:23]} + 18'(round_up);
    end
  end

  assign exponent = rexp_q + 10'(length_q) + 10'(overflow);

  logic result_clk;

  minv_clock_gate u_result_gate (
    .clk(clk),
    .enable(norm_stage2 | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    m <= mantissa;
    x0 <= seed;
    epn <= exponent;
    psign <= sign_q;
    pzero <= zero;
  end

  // newton glue of y0, y1 and x2p; the lane clamps x1 itself
  logic [17:0] correction;
  logic signed [23:0] scaled;
  logic [17:0] clamped;
  logic [17:0] reciprocal;

  // floor((2^34 - y) / 2^17) is 2^17 less y / 2^17 rounded up
  assign correction = 18'h2_0000 - glue_raw[34:17] - 18'(|glue_raw[16:0]);
  assign scaled = glue_raw[39:16];
  assign clamped = (scaled > 24'sd131071) ? 18'd131071 : scaled[17:0];
  assign reciprocal = psign_rs ? 18'(-clamped) : clamped;

  logic [2:0] glue_clk;

  for (genvar k = 0; k < 3; k++) begin : g_glue_gate
    minv_clock_gate u_gate (
      .clk(clk),
      .enable(glue_en[k] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(glue_clk[k])
    );
  end

  always_ff @(posedge glue_clk[0]) begin
    z0 <= correction;
  end

  always_ff @(posedge glue_clk[1]) begin
    z1 <= correction;
  end

  always_ff @(posedge glue_clk[2]) begin
    rs <= reciprocal;
  end

endmodule
