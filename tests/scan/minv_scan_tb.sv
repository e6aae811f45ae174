`timescale 1ns / 1ps

module minv_scan_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam realtime PERIOD = 40ns;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic s_axis_tready;
  logic [127:0] eq_rdata;
  logic [63:0] bist_dout;
  logic [4:0] status;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .test_mode(test_mode),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  int longest;
  logic [15:0] lfsr [CHAINS];
  logic sent [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // chain lengths from the chain list, one plusarg each
  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), length[k]) || length[k] < 1) begin
        $fatal(1, "scan: no length for chain %0d", k);
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
      lfsr[k] = 16'hace1 ^ 16'(k * 16'h1357);
    end
  end

  // new chain inputs at each falling edge, and the chain outputs read there too, half a period
  // after the rising edge that moved them
  initial begin
    @(posedge clk);
    for (int edge_count = 0; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (edge_count >= length[k] && edge_count < length[k] + PATTERN_BITS) begin
          checked[k]++;
          if (scan_out[k] !== sent[k][edge_count - length[k]]) begin
            mismatches[k]++;
            if (mismatches[k] <= 3) begin
              $display("scan: chain %0d after %0d shifts: scan_out %b, expected %b", k, edge_count, scan_out[k],
                       sent[k][edge_count - length[k]]);
            end
          end
        end
        scan_in[k] = lfsr[k][0];
        sent[k].push_back(lfsr[k][0]);
        lfsr[k] = {lfsr[k][0] ^ lfsr[k][2] ^ lfsr[k][3] ^ lfsr[k][5], lfsr[k][15:1]};
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("scan: chain %0d length %0d, %0d bits checked, %0d mismatches", k, length[k], checked[k],
               mismatches[k]);
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] != 0 || checked[k] != PATTERN_BITS) begin
        $error("scan: chain %0d does not shift its %0d flops", k, length[k]);
      end
    end
    $finish;
  end

endmodule
