--- a/rtl/lane_kernel.sv
+++ b/rtl/lane_kernel.sv
@@ -59,12 +59,15 @@
     .q       (point)
   );
 
+  // Release 1.5: a point that did not converge is returned as a miss too, since its
+  // line is not known to 1/64 line. Bit 26 of the point's copy becomes the result's
+  // miss bit, which also clears the pixel.
   lane_bank #(.WIDTH(28)) u_info (
     .clk     (clk),
     .rst_n   (rst_n),
     .scan_en (scan_en),
     .load    (info_load),
-    .d       (point[27:0]),
+    .d       ({point[27], point[26] || point[24], point[25:0]}),
     .q       (info_out)
   );
 
