`timescale 1ns / 1ps

module minv_xstate_tb;

  localparam realtime PERIOD = 8.333ns;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 200;

  // edges after the first low sample of rst_n at which the internal reset asserts, and after the
  // first high sample at which it releases
  localparam int ASSERT_EDGES = 3;
  localparam int RELEASE_EDGES = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic s_axis_tready;
  logic [127:0] eq_rdata;
  logic [63:0] bist_dout;
  logic [4:0] status;
  logic [7:0] scan_out;

  minv dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(128'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tready(s_axis_tready),
    .eq_addr(8'd0),
    .eq_rdata(eq_rdata),
    .bist_en(1'b0),
    .bist_sel(3'd0),
    .bist_port(1'b0),
    .bist_addr(9'd0),
    .bist_din(64'd0),
    .bist_bm(64'd0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_dout(bist_dout),
    .status_busy(status[0]),
    .status_tone_done(status[1]),
    .status_singular(status[2]),
    .status_packet_done(status[3]),
    .status_error(status[4]),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .test_mode(1'b0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int unknown_control;
  int nonzero_in_reset;
  int nonzero_bist_dout;

  // rst_n is low at edges 1 to RESET_CYCLES; outputs are read at the falling edge after each rising edge
  initial begin
    for (int edge_count = 1; edge_count <= RESET_CYCLES + RELEASE_EDGES + RUN_CYCLES; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_count == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
      if (edge_count < 1 + ASSERT_EDGES) begin
        continue;
      end
      if ($isunknown({s_axis_tready, status})) begin
        unknown_control++;
        if (unknown_control <= 5) begin
          $display("xstate: edge %0d: s_axis_tready %b, status %b", edge_count, s_axis_tready, status);
        end
      end
      if (bist_dout !== '0) begin
        nonzero_bist_dout++;
        if (nonzero_bist_dout <= 5) begin
          $display("xstate: edge %0d: bist_dout %h", edge_count, bist_dout);
        end
      end
      if (edge_count < RESET_CYCLES + 1 + RELEASE_EDGES && ({s_axis_tready, status} !== '0 || eq_rdata !== '0)) begin
        nonzero_in_reset++;
        $display("xstate: edge %0d in reset: s_axis_tready %b, status %b, eq_rdata %h", edge_count, s_axis_tready,
                 status, eq_rdata);
      end
    end

    $display("xstate: %0d cycles checked, %0d with an unknown control output, %0d with bist_dout not zero, %0d in reset not zero",
             RESET_CYCLES + RELEASE_EDGES + RUN_CYCLES - ASSERT_EDGES, unknown_control, nonzero_bist_dout,
             nonzero_in_reset);
    if (unknown_control != 0 || nonzero_bist_dout != 0 || nonzero_in_reset != 0) begin
      $error("xstate: outputs unknown or not zero after reset");
    end
    $finish;
  end

endmodule
