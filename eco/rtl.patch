--- a/rtl/prach_select.sv
+++ b/rtl/prach_select.sv
@@ -190,15 +190,18 @@
   end
 
   // threshold compare
+  // a peak of zero power passes a zero threshold but is not a detection
   logic detected;
+  logic peak_nonzero;
 
   assign detected = {28'b0, peak_power} >= threshold[end_root];
+  assign peak_nonzero = |peak_power;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       det_valid <= 1'b0;
     end else begin
-      det_valid <= end_valid && detected;
+      det_valid <= end_valid && detected && peak_nonzero;
     end
   end
 
