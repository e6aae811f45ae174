--- a/rtl/minv_packer.sv
+++ b/rtl/minv_packer.sv
@@ -85,19 +85,19 @@
     bias <= bias_ahead;
   end
 
-  // input scaling undone, bias added, saturated to eight bits
+  // input scaling undone and bias added; a tone whose field would leave eight bits is written as singular
   logic signed [11:0] biased;
+  logic out_of_range;
+  logic zero_tone;
   logic [7:0] exponent_field;
 
   assign biased = $signed({{2{group_exp[9]}}, group_exp}) + $signed({8'd0, ishift}) + $signed({{4{bias[7]}}, bias});
+  assign out_of_range = biased > 12'sd127 || biased < -12'sd128;
+  assign zero_tone = pzero | out_of_range;
 
   always_comb begin
-    if (pzero) begin
+    if (zero_tone) begin
       exponent_field = 8'h00;
-    end else if (biased > 12'sd127) begin
-      exponent_field = 8'h7f;
-    end else if (biased < -12'sd128) begin
-      exponent_field = 8'h80;
     end else begin
       exponent_field = biased[7:0];
     end
@@ -127,7 +127,7 @@
     if (!rst_n) begin
       singular <= 1'b0;
     end else begin
-      singular <= pzero;
+      singular <= zero_tone;
     end
   end
 
