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
  logic tree_stage;
  logic func_stage;

  // plain flops, so that reset asserts and releases on clock edges
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n;
    sync_stage2 <= sync_stage1;
  end

  // the functional tree also follows bist mode
  always_ff @(posedge clk) begin
    tree_stage <= sync_stage2;
    func_stage <= sync_stage2 & ~hold;
  end

  // the first stage clears s_axis_tready one edge before the trees assert
  assign early_rst_n = sync_stage1;

  // test bypass
  assign tree_rst_n = test_mode ? rst_n : tree_stage;
  assign func_rst_n = test_mode ? rst_n : func_stage;

endmodule
