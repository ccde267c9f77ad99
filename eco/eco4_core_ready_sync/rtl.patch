--- a/rtl/vaa_top.sv
+++ b/rtl/vaa_top.sv
@@ -126,16 +126,15 @@
     .rst_n      (prst_n)
   );
 
-  // The core's reset state in the pclk domain, in the form of a reset
-  // synchronizer: the core's reset clears it at once, and it shows the core
-  // ready two pclk edges after that reset ends. An APB reset leaves it alone,
-  // so no access after an APB reset is forwarded into a core in reset.
-  vaa_sync #(
-    .RESET_VALUE (1'b0)
-  ) u_core_ready_sync (
+  // The core's reset state in the pclk domain, through a plain two-flop
+  // synchronizer. Neither reset clears it: the core's reset would reach the
+  // APB slave between pclk edges, and the APB reset would show a core in
+  // reset as ready. It follows the core's reset within two pclk edges, which
+  // every APB reset covers.
+  vaa_sync u_core_ready_sync (
     .clk      (pclk),
-    .rst_n    (rst_n),
-    .async_in (1'b1),
+    .rst_n    (1'b1),
+    .async_in (rst_n),
     .sync_out (core_ready)
   );
 
