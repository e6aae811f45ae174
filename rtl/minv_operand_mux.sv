module minv_operand_mux
  import minv_schedule_pkg::*;
#(
  parameter int CYCLES = ((LATENCY + 1) / INTERVAL + 1) * INTERVAL
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [INTERVAL-1:0] lane_phase,
  input  logic [CYCLES-1:0] tone_cycle,
  input  logic [255:0] brr,
  input  logic [POSITIONS-1:0][NVALUES-1:0][17:0] value_tap,
  output logic [255:0] nrr,
  output logic [3:0] input_shift,
  output logic [MULTIPLIERS-1:0][17:0] operand_a,
  output logic [MULTIPLIERS-1:0][17:0] operand_b
);

  localparam int NORMALIZE_CYCLE = 2;

  // a source is a read register value (key 0 to 15) or a store value at one chain position
  // (key 256 * position + 16 + value); -1 marks an idle slot
  function automatic int source_key(int lane, int side, int slot);
    int index;
    int source;
    index = lane * INTERVAL + slot;
    if (!LANE_VALID[index]) begin
      return -1;
    end
    if (side == 0) begin
      source = int'(LANE_SRC_A[index*8 +: 8]);
    end else begin
      source = int'(LANE_SRC_B[index*8 +: 8]);
    end
    if (source < 16) begin
      return source;
    end
    return 256 * int'(LANE_POS[index*8 +: 8]) + source;
  endfunction

  // the earliest phase that reads a source owns its mux input
  function automatic bit owns_source(int lane, int side, int slot);
    int key;
    key = source_key(lane, side, slot);
    if (key < 0) begin
      return 1'b0;
    end
    for (int q = 0; q < slot; q++) begin
      if (source_key(lane, side, q) == key) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // phases of the cycle before every read of a source
  function automatic logic [INTERVAL-1:0] load_phases(int lane, int side, int key);
    logic [INTERVAL-1:0] mask;
    mask = '0;
    for (int q = 0; q < INTERVAL; q++) begin
      if (source_key(lane, side, q) == key) begin
        mask[(q + INTERVAL - 1) % INTERVAL] = 1'b1;
      end
    end
    return mask;
  endfunction

  // normalized read register, loaded in cycle 2 of every tone
  minv_input_norm u_input_norm (
    .clk(clk),
    .scan_en(scan_en),
    .load(tone_cycle[NORMALIZE_CYCLE] | ~rst_n),
    .brr(brr),
    .nrr(nrr),
    .shift(input_shift)
  );

  for (genvar lane = 0; lane < MULTIPLIERS; lane++) begin : g_lane
    logic [1:0][17:0] operand;

    for (genvar side = 0; side < 2; side++) begin : g_side
      logic [INTERVAL-1:0] select;
      logic [INTERVAL-1:0][17:0] term;
      logic [17:0] merged;

      for (genvar p = 0; p < INTERVAL; p++) begin : g_source
        localparam int KEY = source_key(lane, side, p);

        if (owns_source(lane, side, p)) begin : g_used
          localparam logic [INTERVAL-1:0] LOAD = load_phases(lane, side, KEY);
          logic [17:0] data;
          logic select_q;

          if (KEY < 16) begin : g_read_register
            assign data = {{2{nrr[16*KEY+15]}}, nrr[16*KEY +: 16]};
          end else begin : g_store
            assign data = value_tap[KEY/256][KEY%256-16];
          end

          // Stage control, one cycle ahead of the read. The selects stay on the free clock, since they
          // lie spread over the channel and a gated tree to them cost more under load than their idle
          // clock; with no tone in flight they hold zero, so the operands stand still.
          always_ff @(posedge clk) begin
            select_q <= |(lane_phase & LOAD);
          end

          assign select[p] = select_q;
          assign term[p] = {18{select_q}} & data;
        end else begin : g_unused
          assign select[p] = 1'b0;
          assign term[p] = '0;
        end
      end

      always_comb begin
        merged = '0;
        for (int p = 0; p < INTERVAL; p++) begin
          merged = merged | term[p];
        end
      end

      assign operand[side] = merged;

      select_one_hot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(select));
    end

    assign operand_a[lane] = operand[0];
    assign operand_b[lane] = operand[1];
  end

endmodule
