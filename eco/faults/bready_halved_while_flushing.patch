deliberate test bug: axi_bready falls in every other cycle while the core
flushes, so a core reset with a full tracker takes its owed B responses at
half rate and its drain outlasts the B latency.
--- a/build/eco/source/rtl/tfe_axi_write.sv
+++ b/build/eco/source/rtl/tfe_axi_write.sv
@@ -280,7 +280,7 @@
       mark_read          <= '0;
       write_error_toggle <= 1'b0;
     end else begin
-      axi_bready <= 1'b1;
+      axi_bready <= !core_flush | !axi_bready;
       owed       <= owed + 8'(issue) - 8'(response);
       if (issue) begin
         mark_write <= mark_write + 7'd1;
