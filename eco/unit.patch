--- a/tests/unit/prach_select_tb.sv
+++ b/tests/unit/prach_select_tb.sv
@@ -289,7 +289,8 @@
       end
       peak.preamble = int'(table_preamble[z]);
       peak.zone = z;
-      if ({28'b0, 32'(peak.power)} >= limits[r]) begin
+      // a zero-power peak is no detection, also against a zero threshold
+      if (peak.power != 0 && {28'b0, 32'(peak.power)} >= limits[r]) begin
         expected.push_back(peak);
       end
     end
@@ -327,6 +328,35 @@
     end
   endtask
 
+  // one nonzero cell in most zones, of power 2^0 to 2^31 in turn, and zero
+  // power over the whole of every fourth zone
+  task automatic sparse_fill();
+    int power_bit;
+    fill(FILL_ZERO);
+    power_bit = 0;
+    for (int z = 0; z < table_count; z++) begin
+      int r;
+      int d;
+      int p;
+      if (z % 4 == 3) continue;
+      r = int'(table_root[z]);
+      d = $urandom_range(int'(table_first[z]), int'(table_last[z]));
+      p = $urandom_range(0, PHASES - 1);
+      if (DATAPATH != 0) begin
+        // four equal sub-arrays add in phase at weight 0, to 16 x (I^2 + Q^2)
+        logic [15:0] size;
+        size = (power_bit >= 30) ? 16'h8000 : 16'(1 << (power_bit / 2));
+        for (int a = 0; a < 4; a++) begin
+          words[r][d][32*a +: 16] = size;
+          words[r][d][32*a+16 +: 16] = (power_bit % 2 == 1) ? size : 16'h0000;
+        end
+      end else begin
+        phase_power[r][d][p] = longint'(1) << power_bit;
+      end
+      power_bit = (power_bit + 1) % 32;
+    end
+  endtask
+
   // zone tables
   int table_count;
 
@@ -518,16 +548,20 @@
       sweep($sformatf("random %0d", n), ROOTS, 1'b1, table_count, median_limits(), 0, -1);
     end
 
-    // ties everywhere, every zone detected
+    // ties everywhere, threshold 0
     fill(FILL_TIES);
     random_table(ZONES);
     sweep("ties", ROOTS, 1'b1, table_count, all_limits('0), 0, -1);
 
-    if (DATAPATH != 0) begin
-      fill(FILL_ZERO);
-      random_table(ZONES);
-      sweep("zero words", ROOTS, 1'b1, table_count, all_limits('0), 0, -1);
-    end
+    // zero power against a zero threshold never detects
+    fill(FILL_ZERO);
+    random_table(ZONES);
+    sweep("zero words", ROOTS, 1'b1, table_count, all_limits('0), 0, -1);
+    if (observed.size() != 0) fail("zero words: a zone of zero power detected");
+    edge_table();
+    sparse_fill();
+    sweep("single bits and zero zones", ROOTS, 1'b1, table_count, all_limits('0), 0, -1);
+    if (expected.size() != 48) fail($sformatf("single bits and zero zones: %0d zones expected to detect, not 48", expected.size()));
 
     // single-delay zones at delays 0 and 255, full table
     fill(FILL_RANDOM);
