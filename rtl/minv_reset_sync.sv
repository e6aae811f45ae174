module minv_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic hold,
  output logic early_rst_n,
  output logic tree_rst_n,
  output logic func_rst_n
);

  logic sync_stage1;
  logic sync_stage2;
  logic delay_stage;
  logic tree_stage;
  logic func_stage;

  // plain flops, so that reset asserts and releases on clock edges
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n;
    sync_stage2 <= sync_stage1;
  end

  // one register after the synchronizer, then the trees; the functional tree also follows bist mode,
  // whose register has no reset, so that a reset with bist_en high keeps the functional tree held
  always_ff @(posedge clk) begin
    delay_stage <= sync_stage2;
    tree_stage <= delay_stage;
    func_stage <= delay_stage & ~hold;
  end

  // the synchronizer's output clears s_axis_tready one edge before the trees assert. The first stage
  // would gain another edge, but a synchronizer stage that feeds logic is no longer a synchronizer.
  assign early_rst_n = sync_stage2;

  // test bypass
  assign tree_rst_n = test_mode ? rst_n : tree_stage;
  assign func_rst_n = test_mode ? rst_n : func_stage;

endmodule
