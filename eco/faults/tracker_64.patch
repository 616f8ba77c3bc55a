deliberate test bug: the write tracker keeps release 1.4's 64 places, so
bursts in flight stop at 64 and the canvas rate falls below one beat a core
cycle at a B latency of 90 ns and above.
--- a/build/eco/source/rtl/tfe_axi_write.sv
+++ b/build/eco/source/rtl/tfe_axi_write.sv
@@ -40,7 +40,7 @@
   // Bursts in flight are bounded by the response tracker, and tile
   // completions awaiting their response or the completion FIFO by the
   // completion queue.
-  localparam int OUTSTANDING = 128;
+  localparam int OUTSTANDING = 64;
   localparam int COMPLETIONS = 16;
 
   logic [35:0] burst_address;
