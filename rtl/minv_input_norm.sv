module minv_input_norm (
  input  logic clk,
  input  logic scan_en,
  input  logic load,
  input  logic [255:0] brr,
  output logic [255:0] nrr,
  output logic [3:0] shift
);

  // largest bit length of the tone, from the or of all magnitudes
  logic [15:0][15:0] magnitude;
  logic [14:0] spread;
  logic [3:0] length;
  logic [3:0] amount;

  for (genvar i = 0; i < 16; i++) begin : g_magnitude
    assign magnitude[i] = brr[16*i +: 16] ^ {16{brr[16*i+15]}};
  end

  always_comb begin
    spread = '0;
    for (int i = 0; i < 16; i++) begin
      spread = spread | magnitude[i][14:0];
    end
  end

  always_comb begin
    length = '0;
    for (int i = 0; i < 15; i++) begin
      if (spread[i]) begin
        length = 4'(i + 1);
      end
    end
  end

  assign amount = 4'd15 - length;

  // scaled values, exact in 16 bits
  logic [255:0] scaled;

  for (genvar i = 0; i < 16; i++) begin : g_scale
    assign scaled[16*i +: 16] = brr[16*i +: 16] << amount;
  end

  logic load_clk;

  minv_clock_gate u_load_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    nrr <= scaled;
    shift <= amount;
  end

endmodule
