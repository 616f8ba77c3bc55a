deliberate test bug: while the core flushes with the tracker full, the
registered B is not counted, so the count never reaches zero, the fabric
never acknowledges and the core stays held.
--- a/build/eco/source/rtl/tfe_axi_write.sv
+++ b/build/eco/source/rtl/tfe_axi_write.sv
@@ -260,7 +260,7 @@
     accepted_error_q <= axi_bresp[1];
   end
 
-  assign response = accepted_q;
+  assign response = accepted_q & !(core_flush & (owed == 8'(OUTSTANDING)));
 
   // One bit per burst in flight, in issue order, marks a tile's last burst.
   logic [OUTSTANDING-1:0] last_marks;
