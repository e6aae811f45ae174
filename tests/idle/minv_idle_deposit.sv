// The sign-off's mutant runs flatten the design, where these names do not exist, so the deposits stand
// in a file of their own that only the project's own builds of the bench take in.
module minv_idle_deposit;

  import minv_schedule_pkg::*;

  localparam int COPY = 255;

  // a source of a lane input as the operand mux keys it: a read register value, a store value at one
  // chain position, or -1 for an idle slot
  function automatic int source_key(int lane, int side, int slot);
    int index;
    int source;
    index = lane * INTERVAL + slot;
    if (!LANE_VALID[index]) return -1;
    source = side == 0 ? int'(LANE_SRC_A[index*8 +: 8]) : int'(LANE_SRC_B[index*8 +: 8]);
    if (source < 16) return source;
    return 256 * int'(LANE_POS[index*8 +: 8]) + source;
  endfunction

  // the mux builds a select register only in the first phase that reads each source
  function automatic bit owns_source(int lane, int side, int slot);
    int key;
    key = source_key(lane, side, slot);
    if (key < 0) return 1'b0;
    for (int q = 0; q < slot; q++) if (source_key(lane, side, q) == key) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int select_rank(int lane, int side, int slot);
    int rank;
    rank = 0;
    for (int q = 0; q < slot; q++) if (owns_source(lane, side, q)) rank++;
    return rank;
  endfunction

  function automatic int select_count(int lane, int side);
    return select_rank(lane, side, INTERVAL);
  endfunction

  // members of the four groups before the packer, in value order
  function automatic int group_size(int group);
    case (group)
      G_K1: return V_S11 - V_D1;
      G_K2: return V_D2 - V_S11;
      G_K3: return V_W22 - V_D2;
      default: return V_M13I + 1 - V_W22;
    endcase
  endfunction

  // 256 bits that depend on the deposit's seed and the register alone, whatever order the blocks run in
  function automatic logic [255:0] scatter(int kind, int first, int second);
    logic [63:0] state;
    logic [63:0] mixed;
    logic [255:0] bits;
    state = {32'(minv_idle_tb.deposit_seed), 8'(kind), 12'(first), 12'(second)};
    for (int k = 0; k < 4; k++) begin
      state = state + 64'h9e37_79b9_7f4a_7c15;
      mixed = (state ^ (state >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
      bits[64*k +: 64] = mixed ^ (mixed >> 31);
    end
    return bits;
  endfunction

  function automatic void count(int registers);
    minv_idle_tb.deposited_registers += registers;
  endfunction

  // one of the members of a unit, or none, for the round picks
  function automatic logic [MAXMEMBERS-1:0] one_pick(int group, int members, int kind);
    logic [MAXMEMBERS-1:0] picks;
    int chosen;
    int rank;
    picks = '0;
    for (int unit = 0; unit < int'(GRP_UNITS[group*8 +: 8]); unit++) begin
      rank = 0;
      for (int j = 0; j < members; j++) if (int'(RND_UNIT[(group*MAXMEMBERS+j)*8 +: 8]) == unit) rank++;
      chosen = int'(scatter(kind, group, unit) % 256) % (rank + 1);
      rank = 0;
      for (int j = 0; j < members; j++) begin
        if (int'(RND_UNIT[(group*MAXMEMBERS+j)*8 +: 8]) == unit) begin
          rank++;
          picks[j] = rank == chosen;
        end
      end
    end
    return picks;
  endfunction

  // bank read registers
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always @(minv_idle_tb.deposit_request) begin
      minv_idle_tb.dut.u_input_banks.g_bank[bank].brr_q = 64'(scatter(1, bank, 0));
      count(1);
    end
  end

  // normalized read register
  always @(minv_idle_tb.deposit_request) begin
    minv_idle_tb.dut.u_datapath.u_operand_mux.u_input_norm.nrr = scatter(2, 0, 0);
    minv_idle_tb.dut.u_datapath.u_operand_mux.u_input_norm.shift = 4'(scatter(2, 1, 0));
    count(2);
  end

  // operand selects: zero or a single one in each lane input's group
  for (genvar lane = 0; lane < MULTIPLIERS; lane++) begin : g_select_lane
    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int USED = select_count(lane, side);

      int chosen;

      always @(minv_idle_tb.deposit_request) begin
        chosen = int'(scatter(3, lane, side) % 256) % (USED + 1);
        minv_idle_tb.select_groups++;
        if (chosen > 0) minv_idle_tb.select_ones++;
      end

      for (genvar p = 0; p < INTERVAL; p++) begin : g_source
        if (owns_source(lane, side, p)) begin : g_used
          localparam int RANK = select_rank(lane, side, p) + 1;

          always @(minv_idle_tb.deposit_request) begin
            minv_idle_tb.dut.u_datapath.u_operand_mux.g_lane[lane].g_side[side].g_source[p].g_used.select_q =
              (int'(scatter(3, lane, side) % 256) % (USED + 1)) == RANK;
            count(1);
          end
        end
      end
    end
  end

  // lanes
  for (genvar lane = 0; lane < MULTIPLIERS; lane++) begin : g_lane
    always @(minv_idle_tb.deposit_request) begin
      minv_idle_tb.dut.u_datapath.u_mul_tree.g_lane[lane].pair_sum = 40'(scatter(4, lane, 0));
      minv_idle_tb.dut.u_datapath.u_mul_tree.g_lane[lane].pair_carry = 40'(scatter(4, lane, 1));
      minv_idle_tb.dut.u_datapath.u_mul_tree.g_lane[lane].first = 1'(scatter(4, lane, 2));
      minv_idle_tb.dut.u_datapath.u_mul_tree.g_lane[lane].subtract = 1'(scatter(4, lane, 3));
      minv_idle_tb.dut.u_datapath.u_mul_tree.g_lane[lane].accumulator = 40'(scatter(4, lane, 4));
      minv_idle_tb.dut.u_datapath.u_mul_tree.g_lane[lane].length = 6'(scatter(4, lane, 5));
      count(6);
    end

    if (lane == int'(GLUE_LANE[8 +: 8])) begin : g_newton
      always @(minv_idle_tb.deposit_request) begin
        minv_idle_tb.dut.u_datapath.u_mul_tree.g_lane[lane].g_newton.x1 = 18'(scatter(5, lane, 0));
        count(1);
      end
    end
  end

  // group renormalizers, and the exponents that K2, K3 and KN hold from stage 1
  for (genvar g = 0; g < 4; g++) begin : g_group
    localparam int SIZE = group_size(g);

    always @(minv_idle_tb.deposit_request) begin
      minv_idle_tb.dut.u_datapath.u_mul_tree.g_group[g].u_renorm.exp_early = 10'(scatter(6, g, 0));
      minv_idle_tb.dut.u_datapath.u_mul_tree.g_group[g].u_renorm.exp = 10'(scatter(6, g, 1));
      minv_idle_tb.dut.u_datapath.u_mul_tree.g_group[g].u_renorm.pick = SIZE'(one_pick(g, SIZE, 7));
      count(2 + SIZE);
    end

    for (genvar j = 0; j < SIZE; j++) begin : g_member
      always @(minv_idle_tb.deposit_request) begin
        minv_idle_tb.dut.u_datapath.u_mul_tree.g_group[g].u_renorm.g_capture[j].window_q = 19'(scatter(8, g, j));
        minv_idle_tb.dut.u_datapath.u_mul_tree.g_group[g].u_renorm.g_capture[j].sticky_q = 1'(scatter(9, g, j));
        minv_idle_tb.dut.u_datapath.u_mul_tree.g_group[g].u_renorm.g_capture[j].bit_length_q = 6'(scatter(10, g, j));
        minv_idle_tb.dut.u_datapath.u_mul_tree.g_group[g].u_renorm.g_member[j].mant_q = 18'(scatter(11, g, j));
        count(4);
      end
    end

    if (g == G_K2) begin : g_k2
      always @(minv_idle_tb.deposit_request) begin
        minv_idle_tb.dut.u_datapath.u_mul_tree.g_group[g].g_k2.e1_held = 10'(scatter(12, g, 0));
        count(1);
      end
    end else if (g == G_K3) begin : g_k3
      always @(minv_idle_tb.deposit_request) begin
        minv_idle_tb.dut.u_datapath.u_mul_tree.g_group[g].g_k3.e1_held = 10'(scatter(12, g, 0));
        minv_idle_tb.dut.u_datapath.u_mul_tree.g_group[g].g_k3.e2_held = 10'(scatter(12, g, 1));
        count(2);
      end
    end else if (g == G_KN) begin : g_kn
      always @(minv_idle_tb.deposit_request) begin
        minv_idle_tb.dut.u_datapath.u_mul_tree.g_group[g].g_kn.e1_held = 10'(scatter(12, g, 0));
        minv_idle_tb.dut.u_datapath.u_mul_tree.g_group[g].g_kn.e2_held = 10'(scatter(12, g, 1));
        minv_idle_tb.dut.u_datapath.u_mul_tree.g_group[g].g_kn.e3_held = 10'(scatter(12, g, 2));
        count(3);
      end
    end
  end

  // reciprocal
  always @(minv_idle_tb.deposit_request) begin
    minv_idle_tb.dut.u_datapath.u_recip.magnitude_q = 40'(scatter(13, 0, 0));
    minv_idle_tb.dut.u_datapath.u_recip.length_q = 6'(scatter(13, 1, 0));
    minv_idle_tb.dut.u_datapath.u_recip.sign_q = 1'(scatter(13, 2, 0));
    minv_idle_tb.dut.u_datapath.u_recip.rexp_q = 10'(scatter(13, 3, 0));
    minv_idle_tb.dut.u_datapath.u_recip.m = 18'(scatter(13, 4, 0));
    minv_idle_tb.dut.u_datapath.u_recip.x0 = 18'(scatter(13, 5, 0));
    minv_idle_tb.dut.u_datapath.u_recip.epn = 10'(scatter(13, 6, 0));
    minv_idle_tb.dut.u_datapath.u_recip.psign = 1'(scatter(13, 7, 0));
    minv_idle_tb.dut.u_datapath.u_recip.pzero = 1'(scatter(13, 8, 0));
    minv_idle_tb.dut.u_datapath.u_recip.z0 = 18'(scatter(13, 9, 0));
    minv_idle_tb.dut.u_datapath.u_recip.z1 = 18'(scatter(13, 10, 0));
    minv_idle_tb.dut.u_datapath.u_recip.rs = 18'(scatter(13, 11, 0));
    count(12);
  end

  // store chains
  for (genvar v = 0; v < NVALUES; v++) begin : g_value
    localparam int FIRST = int'(VAL_FIRST[v*8 +: 8]);
    localparam int LAST = int'(VAL_LAST[v*8 +: 8]);

    if (LAST > FIRST) begin : g_chain
      always @(minv_idle_tb.deposit_request) begin
        minv_idle_tb.dut.u_datapath.u_store.g_value[v].g_chain.chain = (18 * (LAST - FIRST))'(scatter(14, v, 0));
        count(LAST - FIRST);
      end
    end
  end

  for (genvar x = 0; x < NEXPONENTS; x++) begin : g_exponent
    localparam int FIRST = int'(EXP_FIRST[x*8 +: 8]);
    localparam int LAST = int'(EXP_LAST[x*8 +: 8]);
    localparam int WIDTH = (x == X_PSIGN || x == X_PZERO) ? 1 : x == X_ISHIFT ? 4 : 10;

    if (LAST > FIRST) begin : g_chain
      always @(minv_idle_tb.deposit_request) begin
        minv_idle_tb.dut.u_datapath.u_store.g_exponent[x].g_chain.chain = (WIDTH * (LAST - FIRST))'(scatter(15, x, 0));
        count(LAST - FIRST);
      end
    end
  end

  // packer
  always @(minv_idle_tb.deposit_request) begin
    minv_idle_tb.dut.u_datapath.u_packer.exp_n_held = 10'(scatter(16, 0, 0));
    minv_idle_tb.dut.u_datapath.u_packer.exp_pn_held = 10'(scatter(16, 1, 0));
    minv_idle_tb.dut.u_datapath.u_packer.singular = 1'(scatter(16, 2, 0));
    minv_idle_tb.dut.u_datapath.u_packer.exponent_q = 8'(scatter(16, 3, 0));
    minv_idle_tb.dut.u_datapath.u_packer.u_renorm.exp_early = 10'(scatter(16, 4, 0));
    minv_idle_tb.dut.u_datapath.u_packer.u_renorm.exp = 10'(scatter(16, 5, 0));
    minv_idle_tb.dut.u_datapath.u_packer.u_renorm.pick = 16'(one_pick(G_KO, 16, 17));
    count(22);
  end

  for (genvar j = 0; j < 16; j++) begin : g_result
    always @(minv_idle_tb.deposit_request) begin
      minv_idle_tb.dut.u_datapath.u_packer.u_renorm.g_capture[j].window_q = 16'(scatter(18, j, 0));
      minv_idle_tb.dut.u_datapath.u_packer.u_renorm.g_capture[j].sticky_q = 1'(scatter(18, j, 1));
      minv_idle_tb.dut.u_datapath.u_packer.u_renorm.g_capture[j].bit_length_q = 6'(scatter(18, j, 2));
      minv_idle_tb.dut.u_datapath.u_packer.u_renorm.g_member[j].mant_q = 15'(scatter(18, j, 3));
      count(4);
    end
  end

endmodule

bind minv_idle_tb minv_idle_deposit u_deposit ();
