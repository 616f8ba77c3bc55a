deliberate test bug: no W beat is read while an AW waits at the port, so
W beats no longer go ahead of a held AW and each NoC place turns three
cycles later when the NoC holds axi_awready low.
--- a/build/eco/source/rtl/tfe_axi_write.sv
+++ b/build/eco/source/rtl/tfe_axi_write.sv
@@ -150,7 +150,8 @@
     end
   end
 
-  assign fetch      = (beats_left != '0) & !data_valid[2] & !(data_valid[1] & fetch_q);
+  assign fetch      = (beats_left != '0) & !data_valid[2] & !(data_valid[1] & fetch_q)
+                    & !(address_valid[0] & !axi_awready);
   assign fetch_pipe = reading_pipe;
 
   always_ff @(posedge clk) begin
