module minv_store
  import minv_schedule_pkg::*;
#(
  parameter int CYCLES = ((LATENCY + 1) / INTERVAL + 1) * INTERVAL
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [CYCLES-1:0] tone_cycle,
  input  logic [NVALUES-1:0][17:0] value_in,
  input  logic [NEXPONENTS-1:0][9:0] exponent_in,
  output logic [POSITIONS-1:0][NVALUES-1:0][17:0] value_tap,
  output logic [POSITIONS-1:0][NEXPONENTS-1:0][9:0] exponent_tap
);

  // stored width of each exponent and flag
  function automatic int exponent_width(int index);
    if (index == X_PSIGN || index == X_PZERO) begin
      return 1;
    end
    if (index == X_ISHIFT) begin
      return 4;
    end
    return 10;
  endfunction

  // A chain steps at the last phase of an interval and moves the values of every tone between its
  // first and last positions, so it steps when any of them is in flight.
  function automatic logic chain_step(logic [CYCLES-1:0] cycles,
                                      int first, int last);
    logic step;
    step = 1'b0;
    for (int k = first; k < last; k++) begin
      step = step | cycles[k * INTERVAL + INTERVAL - 1];
    end
    return step;
  endfunction

  // mantissa chains
  for (genvar v = 0; v < NVALUES; v++) begin : g_value
    localparam int FIRST = int'(VAL_FIRST[v*8 +: 8]);
    localparam int LAST = int'(VAL_LAST[v*8 +: 8]);

    if (LAST > FIRST) begin : g_chain
      logic chain_clk;
      logic [LAST:FIRST+1][17:0] chain;

      minv_clock_gate u_gate (
        .clk(clk),
        .enable(chain_step(tone_cycle, FIRST, LAST) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(chain_clk)
      );

      always_ff @(posedge chain_clk) begin
        chain[FIRST+1] <= value_in[v];
        for (int k = FIRST + 2; k <= LAST; k++) begin
          chain[k] <= chain[k-1];
        end
      end

      for (genvar k = FIRST + 1; k <= LAST; k++) begin : g_tap
        assign value_tap[k][v] = chain[k];
      end
    end

    for (genvar k = 0; k < POSITIONS; k++) begin : g_position
      if (k == FIRST) begin : g_producer
        assign value_tap[k][v] = value_in[v];
      end else if (k < FIRST || k > LAST) begin : g_absent
        assign value_tap[k][v] = '0;
      end
    end
  end

  // exponent and flag chains
  for (genvar x = 0; x < NEXPONENTS; x++) begin : g_exponent
    localparam int FIRST = int'(EXP_FIRST[x*8 +: 8]);
    localparam int LAST = int'(EXP_LAST[x*8 +: 8]);
    localparam int WIDTH = exponent_width(x);

    if (LAST > FIRST) begin : g_chain
      logic chain_clk;
      logic [LAST:FIRST+1][WIDTH-1:0] chain;

      minv_clock_gate u_gate (
        .clk(clk),
        .enable(chain_step(tone_cycle, FIRST, LAST) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(chain_clk)
      );

      always_ff @(posedge chain_clk) begin
        chain[FIRST+1] <= exponent_in[x][WIDTH-1:0];
        for (int k = FIRST + 2; k <= LAST; k++) begin
          chain[k] <= chain[k-1];
        end
      end

      for (genvar k = FIRST + 1; k <= LAST; k++) begin : g_tap
        assign exponent_tap[k][x] = 10'(chain[k]);
      end
    end

    for (genvar k = 0; k < POSITIONS; k++) begin : g_position
      if (k == FIRST) begin : g_producer
        assign exponent_tap[k][x] = 10'(exponent_in[x][WIDTH-1:0]);
      end else if (k < FIRST || k > LAST) begin : g_absent
        assign exponent_tap[k][x] = '0;
      end
    end
  end

endmodule
