module minv_bist (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic bist_en,
  input  logic [2:0] bist_sel,
  input  logic bist_port,
  input  logic [8:0] bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  output logic [63:0] bist_dout,

  output logic mode,

  output logic in_force_low,
  output logic in_bist_en,
  output logic [3:0] in_men,
  output logic in_wen,
  output logic in_ren,
  output logic [7:0] in_addr,
  output logic [63:0] in_din,
  output logic [63:0] in_bm,
  output logic in_capture,
  input  logic [255:0] in_data,

  output logic out_force_low,
  output logic out_bist_en,
  output logic [3:0] out_men_a,
  output logic [3:0] out_men_b,
  output logic out_wen,
  output logic out_ren,
  output logic [8:0] out_addr,
  output logic [31:0] out_din,
  output logic [31:0] out_bm,
  output logic out_capture_a,
  output logic out_capture_b,
  input  logic [127:0] out_data_a,
  input  logic [127:0] out_data_b
);

  logic en_q;
  logic bus_open;
  logic bus_clk;
  logic [2:0] sel_q;
  logic port_q;
  logic [8:0] addr_q;
  logic [63:0] din_q;
  logic [63:0] bm_q;
  logic men_q;
  logic wen_q;
  logic ren_q;

  logic in_en_near;
  logic out_en_near;
  logic in_settling;
  logic out_settling;
  logic in_request;
  logic out_request;
  logic in_clk;
  logic out_clk;

  logic read1;
  logic [2:0] read1_sel;
  logic read1_port;
  logic read2;
  logic [2:0] read2_sel;
  logic read2_port;
  logic read3;
  logic [11:0] source;
  logic dout_clk;
  logic [63:0] dout_next;

  // north port registers. The bist_en register and the switch registers stay on the free clock,
  // since they open the bus gate; the bus loads from the edge after bist_en is first sampled high
  // until the read returns after the exit. They have no reset: they take bist_en at every edge, in
  // reset too, so a reset neither ends a BIST session nor looks like a change of bist_en, and the
  // functional tree stays held through a reset while bist_en is high.
  always_ff @(posedge clk) begin
    en_q <= bist_en;
  end

  assign bus_open = en_q | in_force_low | in_settling | out_force_low | out_settling | ~rst_n;

  minv_clock_gate u_bus_gate (
    .clk(clk),
    .enable(bus_open),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= bist_men;
      wen_q <= bist_wen;
      ren_q <= bist_ren;
    end
  end

  always_ff @(posedge bus_clk) begin
    sel_q <= bist_sel;
    port_q <= bist_port;
    addr_q <= bist_addr;
    din_q <= bist_din;
    bm_q <= bist_bm;
  end

  assign mode = en_q;

  // bist_en reaches BIST_EN two edges after its port register. Every memory enable
  // is held low at the edges that load the cycle before and the cycle after it.
  assign in_force_low = (en_q != in_en_near) | (in_en_near != in_bist_en);
  assign out_force_low = (en_q != out_en_near) | (out_en_near != out_bist_en);

  always_ff @(posedge clk) begin
    in_en_near <= en_q;
    in_bist_en <= in_en_near;
    in_settling <= in_force_low;
    out_en_near <= en_q;
    out_bist_en <= out_en_near;
    out_settling <= out_force_low;
  end

  // second register stage, near each macro group. A request sampled with the
  // change or at the two edges after it is dropped.
  assign in_request = en_q & men_q & ~sel_q[2] & ~in_force_low & ~in_settling;
  assign out_request = en_q & men_q & sel_q[2] & ~out_force_low & ~out_settling;

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_men <= 4'd0;
      in_wen <= 1'b0;
      in_ren <= 1'b0;
      out_men_a <= 4'd0;
      out_men_b <= 4'd0;
      out_wen <= 1'b0;
      out_ren <= 1'b0;
    end else begin
      in_men <= {4{in_request}} & (4'd1 << sel_q[1:0]);
      in_wen <= wen_q;
      in_ren <= ren_q;
      out_men_a <= {4{out_request & ~port_q}} & (4'd1 << sel_q[1:0]);
      out_men_b <= {4{out_request & port_q}} & (4'd1 << sel_q[1:0]);
      out_wen <= wen_q;
      out_ren <= ren_q;
    end
  end

  minv_clock_gate u_in_gate (
    .clk(clk),
    .enable(in_request),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_addr <= addr_q[7:0];
    in_din <= din_q;
    in_bm <= bm_q;
  end

  minv_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_request),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_addr <= addr_q;
    out_din <= din_q[31:0];
    out_bm <= bm_q[31:0];
  end

  // read return, DOUT captured at edge e + 3 and bist_dout loaded at e + 4
  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      read1 <= 1'b0;
      read2 <= 1'b0;
      read3 <= 1'b0;
      in_capture <= 1'b0;
      out_capture_a <= 1'b0;
      out_capture_b <= 1'b0;
      source <= 12'd0;
    end else begin
      read1 <= ren_q & (in_request | out_request);
      read2 <= read1;
      read3 <= read2;
      in_capture <= read1 & ~read1_sel[2];
      out_capture_a <= read1 & read1_sel[2] & ~read1_port;
      out_capture_b <= read1 & read1_sel[2] & read1_port;
      source[3:0] <= {4{read2 & ~read2_sel[2]}} & (4'd1 << read2_sel[1:0]);
      source[7:4] <= {4{read2 & read2_sel[2] & ~read2_port}} & (4'd1 << read2_sel[1:0]);
      source[11:8] <= {4{read2 & read2_sel[2] & read2_port}} & (4'd1 << read2_sel[1:0]);
    end
  end

  always_ff @(posedge bus_clk) begin
    read1_sel <= sel_q;
    read1_port <= port_q;
    read2_sel <= read1_sel;
    read2_port <= read1_port;
  end

  always_comb begin
    dout_next = '0;
    for (int bank = 0; bank < 4; bank++) begin
      dout_next = dout_next | ({64{source[bank]}} & in_data[64*bank +: 64]);
      dout_next = dout_next | {32'd0, {32{source[4 + bank]}} & out_data_a[32*bank +: 32]};
      dout_next = dout_next | {32'd0, {32{source[8 + bank]}} & out_data_b[32*bank +: 32]};
    end
  end

  // The gate also opens in reset, because a simulation that starts in reset sees
  // no falling edge of rst_n and clears these flops only on a clock edge.
  minv_clock_gate u_dout_gate (
    .clk(clk),
    .enable(read3 | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= '0;
    end else begin
      bist_dout <= dout_next;
    end
  end

endmodule
