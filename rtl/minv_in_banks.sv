module minv_in_banks (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic read_slot,
  input  logic read_valid,
  input  logic read_half,
  input  logic [6:0] read_tone,

  input  logic write_valid,
  input  logic write_half,
  input  logic [6:0] write_tone,
  input  logic write_beat,
  input  logic write_zero,
  input  logic [127:0] write_data,

  input  logic force_low,

  input  logic bist_en,
  input  logic [3:0] bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [7:0] bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic bist_capture,

  output logic [255:0] brr,
  output logic tone_read,
  output logic [6:0] tone_read_index,
  output logic enables
);

  logic [3:0] men;
  logic [3:0] wen;
  logic [3:0] ren;
  logic [3:0][7:0] addr;
  logic [3:0][63:0] din;
  logic [3:0][63:0] dout;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic write_here;
    logic men_q;
    logic wen_q;
    logic ren_q;
    logic addr_clk;
    logic [7:0] addr_q;
    logic din_clk;
    logic [63:0] din_q;
    logic read_done;
    logic brr_clk;
    logic [63:0] brr_q;

    // beat 0 goes to banks 0 and 1, beat 1 to banks 2 and 3
    assign write_here = write_valid & (write_beat == 1'(bank / 2));

    // pin registers at the macro, loaded with the read in the slot before phase 0
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q <= 1'b0;
        wen_q <= 1'b0;
        ren_q <= 1'b0;
      end else begin
        men_q <= (read_slot ? read_valid : write_here) & ~force_low;
        wen_q <= ~read_slot;
        ren_q <= read_slot;
      end
    end

    minv_clock_gate u_addr_gate (
      .clk(clk),
      .enable(read_slot ? read_valid : write_here),
      .test_enable(scan_en),
      .gated_clk(addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= read_slot ? {read_half, read_tone} : {write_half, write_tone};
    end

    minv_clock_gate u_din_gate (
      .clk(clk),
      .enable(write_here),
      .test_enable(scan_en),
      .gated_clk(din_clk)
    );

    always_ff @(posedge din_clk) begin
      din_q <= write_zero ? 64'd0 : write_data[64*(bank%2) +: 64];
    end

    // bank read register, straight from DOUT
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= men_q & ren_q;
      end
    end

    minv_clock_gate u_brr_gate (
      .clk(clk),
      .enable(read_done | bist_capture),
      .test_enable(scan_en),
      .gated_clk(brr_clk)
    );

    always_ff @(posedge brr_clk) begin
      brr_q <= dout[bank];
    end

    assign men[bank] = men_q;
    assign wen[bank] = wen_q;
    assign ren[bank] = ren_q;
    assign addr[bank] = addr_q;
    assign din[bank] = din_q;
    assign brr[64*bank +: 64] = brr_q;
  end

  minv_ram_in u_in_bank0 (
    .clk(clk),
    .men(men[0]),
    .wen(wen[0]),
    .ren(ren[0]),
    .addr(addr[0]),
    .din(din[0]),
    .bm({64{1'b1}}),
    .dout(dout[0]),
    .bist_en(bist_en),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm)
  );

  minv_ram_in u_in_bank1 (
    .clk(clk),
    .men(men[1]),
    .wen(wen[1]),
    .ren(ren[1]),
    .addr(addr[1]),
    .din(din[1]),
    .bm({64{1'b1}}),
    .dout(dout[1]),
    .bist_en(bist_en),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm)
  );

  minv_ram_in u_in_bank2 (
    .clk(clk),
    .men(men[2]),
    .wen(wen[2]),
    .ren(ren[2]),
    .addr(addr[2]),
    .din(din[2]),
    .bm({64{1'b1}}),
    .dout(dout[2]),
    .bist_en(bist_en),
    .bist_men(bist_men[2]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm)
  );

  minv_ram_in u_in_bank3 (
    .clk(clk),
    .men(men[3]),
    .wen(wen[3]),
    .ren(ren[3]),
    .addr(addr[3]),
    .din(din[3]),
    .bm({64{1'b1}}),
    .dout(dout[3]),
    .bist_en(bist_en),
    .bist_men(bist_men[3]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm)
  );

  // observed by the grid, latency and bist assertions of the top
  assign tone_read = men[0] & ren[0];
  assign tone_read_index = addr[0][6:0];
  assign enables = |men | |bist_men;

endmodule
