--- a/rtl/vaa_top.sv
+++ b/rtl/vaa_top.sv
@@ -126,14 +126,16 @@
     .rst_n      (prst_n)
   );
 
-  // Assumed ready while the APB side itself is in reset, so that an access
-  // at the first edge after an APB reset alone is forwarded.
+  // The core's reset state in the pclk domain, in the form of a reset
+  // synchronizer: the core's reset clears it at once, and it shows the core
+  // ready two pclk edges after that reset ends. An APB reset leaves it alone,
+  // so no access after an APB reset is forwarded into a core in reset.
   vaa_sync #(
-    .RESET_VALUE (1'b1)
+    .RESET_VALUE (1'b0)
   ) u_core_ready_sync (
     .clk      (pclk),
-    .rst_n    (prst_n),
-    .async_in (rst_n),
+    .rst_n    (rst_n),
+    .async_in (1'b1),
     .sync_out (core_ready)
   );
 
