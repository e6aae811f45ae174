module minv_out_banks (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic write_valid,
  input  logic write_word,
  input  logic write_half,
  input  logic [6:0] write_tone,
  input  logic [255:0] out_words,

  input  logic read_half,
  input  logic [7:0] read_addr,
  output logic [127:0] read_data,
  output logic [3:0] read_fresh,

  input  logic force_low,

  input  logic bist_en,
  input  logic [3:0] bist_men_a,
  input  logic [3:0] bist_men_b,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [8:0] bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  input  logic bist_capture_a,
  input  logic bist_capture_b,
  output logic [127:0] bist_data_a,

  output logic word1_write,
  output logic [6:0] word1_tone,
  output logic enables
);

  logic [3:0] a_men;
  logic [3:0][8:0] a_addr;
  logic [3:0][31:0] a_din;
  logic [3:0][31:0] a_dout;
  logic [3:0] b_men;
  logic [3:0][8:0] b_addr;
  logic [3:0][31:0] b_dout;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic a_men_q;
    logic a_din_clk;
    logic [8:0] a_addr_q;
    logic [31:0] a_din_q;
    logic [8:0] read_word;
    logic written;
    logic read_needed;
    logic b_addr_clk;
    logic b_read_q;
    logic [8:0] b_addr_q;
    logic b_stale_q;
    logic b_loaded_q;
    logic b_fresh_q;
    logic b_dout_clk;
    logic [31:0] b_dout_q;
    logic a_dout_clk;
    logic [31:0] a_dout_q;

    // port A write registers at the macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_men_q <= 1'b0;
      end else begin
        a_men_q <= write_valid & ~force_low;
      end
    end

    minv_clock_gate u_din_gate (
      .clk(clk),
      .enable(write_valid),
      .test_enable(scan_en),
      .gated_clk(a_din_clk)
    );

    always_ff @(posedge a_din_clk) begin
      a_addr_q <= {write_half, write_tone, write_word};
      a_din_q <= write_word ? out_words[128 + 32*bank +: 32] : out_words[32*bank +: 32];
    end

    // Port B reads only when the applied word differs from the one it last read, or that word
    // was written since. The write is taken from this bank's own port A registers, so a write at
    // the same macro edge as a read forces the next read too.
    assign read_word = {read_half, read_addr};
    assign written = a_men_q & (a_addr_q == b_addr_q);
    assign read_needed = b_stale_q | written | (read_word != b_addr_q);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        b_read_q <= 1'b0;
        b_stale_q <= 1'b1;
        b_loaded_q <= 1'b0;
        b_fresh_q <= 1'b0;
      end else begin
        b_read_q <= read_needed & ~force_low;
        b_stale_q <= read_needed & force_low;
        b_loaded_q <= b_read_q;
        b_fresh_q <= b_loaded_q;
      end
    end

    minv_clock_gate u_b_addr_gate (
      .clk(clk),
      .enable(read_needed),
      .test_enable(scan_en),
      .gated_clk(b_addr_clk)
    );

    always_ff @(posedge b_addr_clk) begin
      b_addr_q <= read_word;
    end

    // read data register, loaded after a functional read or a BIST read of port B
    minv_clock_gate u_b_dout_gate (
      .clk(clk),
      .enable(b_loaded_q | bist_capture_b),
      .test_enable(scan_en),
      .gated_clk(b_dout_clk)
    );

    always_ff @(posedge b_dout_clk) begin
      b_dout_q <= b_dout[bank];
    end

    minv_clock_gate u_a_dout_gate (
      .clk(clk),
      .enable(bist_capture_a),
      .test_enable(scan_en),
      .gated_clk(a_dout_clk)
    );

    always_ff @(posedge a_dout_clk) begin
      a_dout_q <= a_dout[bank];
    end

    assign a_men[bank] = a_men_q;
    assign a_addr[bank] = a_addr_q;
    assign a_din[bank] = a_din_q;
    assign b_men[bank] = b_read_q;
    assign b_addr[bank] = b_addr_q;
    assign read_data[32*bank +: 32] = b_dout_q;
    assign read_fresh[bank] = b_fresh_q;
    assign bist_data_a[32*bank +: 32] = a_dout_q;
  end

  minv_ram_out u_out_bank0 (
    .clk(clk),
    .a_men(a_men[0]),
    .a_wen(1'b1),
    .a_ren(1'b0),
    .a_addr(a_addr[0]),
    .a_din(a_din[0]),
    .a_bm({32{1'b1}}),
    .a_dout(a_dout[0]),
    .b_men(b_men[0]),
    .b_wen(1'b0),
    .b_ren(b_men[0]),
    .b_addr(b_addr[0]),
    .b_din(32'd0),
    .b_bm(32'd0),
    .b_dout(b_dout[0]),
    .bist_en(bist_en),
    .a_bist_men(bist_men_a[0]),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .b_bist_men(bist_men_b[0]),
    .b_bist_wen(bist_wen),
    .b_bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm)
  );

  minv_ram_out u_out_bank1 (
    .clk(clk),
    .a_men(a_men[1]),
    .a_wen(1'b1),
    .a_ren(1'b0),
    .a_addr(a_addr[1]),
    .a_din(a_din[1]),
    .a_bm({32{1'b1}}),
    .a_dout(a_dout[1]),
    .b_men(b_men[1]),
    .b_wen(1'b0),
    .b_ren(b_men[1]),
    .b_addr(b_addr[1]),
    .b_din(32'd0),
    .b_bm(32'd0),
    .b_dout(b_dout[1]),
    .bist_en(bist_en),
    .a_bist_men(bist_men_a[1]),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .b_bist_men(bist_men_b[1]),
    .b_bist_wen(bist_wen),
    .b_bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm)
  );

  minv_ram_out u_out_bank2 (
    .clk(clk),
    .a_men(a_men[2]),
    .a_wen(1'b1),
    .a_ren(1'b0),
    .a_addr(a_addr[2]),
    .a_din(a_din[2]),
    .a_bm({32{1'b1}}),
    .a_dout(a_dout[2]),
    .b_men(b_men[2]),
    .b_wen(1'b0),
    .b_ren(b_men[2]),
    .b_addr(b_addr[2]),
    .b_din(32'd0),
    .b_bm(32'd0),
    .b_dout(b_dout[2]),
    .bist_en(bist_en),
    .a_bist_men(bist_men_a[2]),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .b_bist_men(bist_men_b[2]),
    .b_bist_wen(bist_wen),
    .b_bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm)
  );

  minv_ram_out u_out_bank3 (
    .clk(clk),
    .a_men(a_men[3]),
    .a_wen(1'b1),
    .a_ren(1'b0),
    .a_addr(a_addr[3]),
    .a_din(a_din[3]),
    .a_bm({32{1'b1}}),
    .a_dout(a_dout[3]),
    .b_men(b_men[3]),
    .b_wen(1'b0),
    .b_ren(b_men[3]),
    .b_addr(b_addr[3]),
    .b_din(32'd0),
    .b_bm(32'd0),
    .b_dout(b_dout[3]),
    .bist_en(bist_en),
    .a_bist_men(bist_men_a[3]),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .b_bist_men(bist_men_b[3]),
    .b_bist_wen(bist_wen),
    .b_bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm)
  );

  // observed by the latency and bist assertions of the top
  assign word1_write = a_men[0] & a_addr[0][0];
  assign word1_tone = a_addr[0][7:1];
  assign enables = |a_men | |b_men | |bist_men_a | |bist_men_b;

endmodule
