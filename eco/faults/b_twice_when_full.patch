deliberate test bug: a registered B is counted again in the next cycle
while the tracker is full, so that every tile after it is reported done on
the B before its last burst's.
--- a/build/eco/source/rtl/tfe_axi_write.sv
+++ b/build/eco/source/rtl/tfe_axi_write.sv
@@ -252,7 +252,7 @@
     if (rst) begin
       accepted_q <= 1'b0;
     end else begin
-      accepted_q <= axi_bvalid & axi_bready & expecting;
+      accepted_q <= (axi_bvalid & axi_bready & expecting) | (accepted_q & (owed == 8'(OUTSTANDING)));
     end
   end
 
