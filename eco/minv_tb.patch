--- a/tb/minv_tb.sv
+++ b/tb/minv_tb.sv
@@ -191,6 +191,22 @@
     return edge_base + modulo(index, edge_total);
   endfunction
 
+  // tones listed by vector index, for packets that need particular exponents
+  int picked [MAX_VECTORS];
+
+  function automatic int vector_with_exponent(int eo);
+    for (int i = 0; i < edge_base + edge_total; i++)
+      if (!vectors[i][0] && int'($signed(vectors[i][15:6])) == eo) return i;
+    fail($sformatf("no tone vector with output exponent %0d", eo));
+    return 0;
+  endfunction
+
+  function automatic int singular_vector();
+    for (int i = 0; i < edge_base + edge_total; i++) if (vectors[i][0]) return i;
+    fail("no singular tone vector");
+    return 0;
+  endfunction
+
   // both output words of a tone, word 1 in [255:128]
   function automatic logic [255:0] expected_words(int source, int bias);
     logic [255:0] words;
@@ -208,8 +224,10 @@
     end
     exponent = $signed(line[15:6]);
     exponent = exponent + bias;
-    if (exponent > 127) exponent = 127;
-    if (exponent < -128) exponent = -128;
+    if (exponent > 127 || exponent < -128) begin
+      words[248] = 1'b1;
+      return words;
+    end
     words[127:120] = exponent[7:0];
     for (int i = 0; i < 8; i++) words[15*i +: 15] = line[16 + 15*i +: 15];
     for (int i = 8; i < 16; i++) words[128 + 15*(i-8) +: 15] = line[16 + 15*i +: 15];
@@ -221,7 +239,7 @@
     return vectors[source][0];
   endfunction
 
-  function automatic bit source_saturates(int source, int bias);
+  function automatic bit source_out_of_range(int source, int bias);
     int exponent;
     if (source < 0 || vectors[source][0]) return 1'b0;
     exponent = $signed(vectors[source][15:6]);
@@ -258,6 +276,7 @@
   localparam int COMMAND_CONFIG = 0;
   localparam int COMMAND_DATA = 1;
   localparam int COMMAND_JUNK = 2;
+  localparam int FROM_PICKED = 2;
 
   int command_kind [MAX_COMMANDS];
   int command_arg [MAX_COMMANDS][7];
@@ -301,6 +320,10 @@
     push_command(COMMAND_DATA, count, base, int'(from_edge), gap_before, beat_gap_max, last_at, user_at);
   endfunction
 
+  function automatic void push_picked(int count, int base);
+    push_command(COMMAND_DATA, count, base, FROM_PICKED, 0, 0, -1, -1);
+  endfunction
+
   function automatic int gap_next(int high);
     gap_rng ^= gap_rng << 13;
     gap_rng ^= gap_rng >> 17;
@@ -350,7 +373,8 @@
         total = 2 * count;
         final_beat = command_arg[k][5] < 0 ? total - 1 : command_arg[k][5];
         for (int b = 0; b <= final_beat && b < total; b++) begin
-          source = command_arg[k][2] != 0 ? edge_source(command_arg[k][1] + b / 2)
+          source = command_arg[k][2] == FROM_PICKED ? picked[command_arg[k][1] + b / 2]
+                 : command_arg[k][2] != 0 ? edge_source(command_arg[k][1] + b / 2)
                                           : random_source(command_arg[k][1] + b / 2);
           line = vectors[source];
           push_beat(b % 2 == 0 ? line[383:256] : line[511:384], b == final_beat, b == command_arg[k][6],
@@ -933,7 +957,7 @@
   int n_packet_done = 0;
   int n_tone_checked = 0;
   int n_words_checked = 0;
-  int n_saturated = 0;
+  int n_out_of_range = 0;
   int n_singular = 0;
   int n_flags_checked = 0;
   bit ready_seen = 1'b0;
@@ -942,6 +966,26 @@
   bit pk_flag_seen [MAX_PACKETS][128];
   bit pk_flag [MAX_PACKETS][128];
 
+  // biased exponents and zero products reached, by value and by bias
+  bit biased_seen [int];
+  bit zero_product_seen [int];
+  bit first_after_change [int];
+
+  // a packet's first tone counts after a change of bias only when it follows the old packet with no gap
+  function automatic void note_range(int p, int t, int source);
+    int q;
+    int biased;
+    if (source_singular(source)) begin
+      zero_product_seen[pk_bias[p]] = 1'b1;
+      return;
+    end
+    biased = int'($signed(vectors[source][15:6])) + pk_bias[p];
+    biased_seen[biased] = 1'b1;
+    q = pk_prev[p];
+    if (t == 0 && q >= 0 && pk_bias[q] != pk_bias[p] && pk_t0[p] == last_read(q) + II)
+      first_after_change[biased] = 1'b1;
+  endfunction
+
   // edge: inputs as sampled
   always @(posedge clk) begin
     cycle = cycle + 1;
@@ -1185,7 +1229,11 @@
       if (source != SRC_PARTIAL) begin
         singular = source_singular(source);
         if (singular) n_singular++;
-        if (source_saturates(source, pk_bias[p])) n_saturated++;
+        if (source_out_of_range(source, pk_bias[p])) begin
+          singular = 1'b1;
+          n_out_of_range++;
+        end
+        note_range(p, t, source);
         if (status_singular !== singular)
           fail($sformatf("status_singular is %b for packet %0d tone %0d, expected %b", status_singular, p, t,
                          singular));
@@ -1732,8 +1780,8 @@
         end
       end
     end
-    $display("checked: %0d packets, %0d tones, %0d read words, %0d flag words, %0d BIST reads, %0d singular, %0d saturated, %0d late reads",
-             n_packets, n_tone_checked, n_words_checked, n_flags_checked, bist_reads, n_singular, n_saturated, eq_late);
+    $display("checked: %0d packets, %0d tones, %0d read words, %0d flag words, %0d BIST reads, %0d singular, %0d out of range, %0d late reads",
+             n_packets, n_tone_checked, n_words_checked, n_flags_checked, bist_reads, n_singular, n_out_of_range, eq_late);
     if (error_count == 0) $display("BENCH PASS");
     else $fatal(1, "BENCH FAIL %0d errors, first at %s", error_count, first_error);
     $finish;
@@ -1826,6 +1874,57 @@
     wait_quiet("the edge tones");
   endtask
 
+  // Gap-free packets alternate between biases 127 and -128. Every packet holds tones at both edges of the
+  // field and a zero product, and opens with a tone that changes range with the bias, so that a bias
+  // taken from the old packet shows on its first tone.
+  task automatic run_range();
+    int biases [5] = '{127, -128, 127, -128, 127};
+    int openers [5];
+    int edges [4] = '{127, 128, -128, -129};
+    int flips [4] = '{128, -129, -127, 126};
+    int high;
+    int zero;
+    int low;
+    int singular;
+    int base;
+    int start;
+    watchdog_limit = 20000;
+    eq_offset_default = 2;
+    high = vector_with_exponent(1);
+    zero = vector_with_exponent(0);
+    low = vector_with_exponent(-1);
+    singular = singular_vector();
+    openers = '{high, low, high, high, low};
+    base = random_range(0, 999);
+    for (int k = 0; k < 5; k++) begin
+      picked[8*k] = openers[k];
+      picked[8*k + 1] = zero;
+      picked[8*k + 2] = high;
+      picked[8*k + 3] = low;
+      picked[8*k + 4] = singular;
+      for (int j = 5; j < 8; j++) picked[8*k + j] = random_source(base + 3*k + j);
+    end
+
+    start = n_packets;
+    for (int k = 0; k < 5; k++) begin
+      push_config(8, biases[k], k % 2, 0, 1'b1);
+      push_picked(8, 8 * k);
+    end
+    wait_quiet("the out-of-range packets");
+
+    if (n_packets != start + 5) fail($sformatf("%0d packets for the 5 of the range run", n_packets - start));
+    for (int p = start + 1; p < n_packets; p++)
+      if (pk_t0[p] != last_read(p - 1) + II)
+        fail($sformatf("packet %0d read from cycle %0d, not gap-free after packet %0d", p, pk_t0[p], p - 1));
+    foreach (edges[k])
+      if (!biased_seen.exists(edges[k])) fail($sformatf("no tone checked at biased exponent %0d", edges[k]));
+    foreach (flips[k])
+      if (!first_after_change.exists(flips[k]))
+        fail($sformatf("no first tone after a change of bias checked at biased exponent %0d", flips[k]));
+    if (!zero_product_seen.exists(127) || !zero_product_seen.exists(-128))
+      fail("no zero product checked under both biases 127 and -128");
+  endtask
+
   // tvalid gaps within packets and gaps between them
   task automatic run_gaps();
     int base;
@@ -2185,6 +2284,7 @@
       "workload": run_workload();
       "config": run_config();
       "edge": run_edge();
+      "range": run_range();
       "gaps": run_gaps();
       "malformed": run_malformed();
       "readport": run_readport();
