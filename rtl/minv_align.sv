module minv_align #(
  parameter int OUT_W = 18
) (
  input  logic [39:0] raw,
  input  logic [5:0] bit_length,
  output logic [OUT_W:0] window,
  output logic sticky
);

  // the window holds bits bit_length down to bit_length - OUT_W of the raw sum
  logic [39+OUT_W:0] extended;
  logic [39+OUT_W:0] below_mask;

  assign extended = {raw, {OUT_W{1'b0}}};
  assign window = (OUT_W + 1)'(extended >> bit_length);
  assign below_mask = ~({(40 + OUT_W){1'b1}} << bit_length);
  assign sticky = |(extended & below_mask);

endmodule
