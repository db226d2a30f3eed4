--- a/rtl/acq_ahb.sv
+++ b/rtl/acq_ahb.sv
@@ -81,19 +81,22 @@
   end
 
   // STATUS SYNCHRONIZERS
+  // hresetn leaves these two running, so that a read right after its release
+  // sees the engine's state. Their inputs are clk_acq registers, which only
+  // rst_acq_n resets.
   logic engine_ready_sync;
   logic busy_sync;
 
   acq_sync #(.RESET_VALUE(1'b0)) u_sync_ready (
     .clk   (hclk),
-    .rst_n (hresetn),
+    .rst_n (1'b1),
     .d     (status_engine_ready),
     .q     (engine_ready_sync)
   );
 
   acq_sync #(.RESET_VALUE(1'b0)) u_sync_busy (
     .clk   (hclk),
-    .rst_n (hresetn),
+    .rst_n (1'b1),
     .d     (status_busy),
     .q     (busy_sync)
   );
