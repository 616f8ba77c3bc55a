deliberate test bug: axi_arvalid, axi_awvalid and axi_wvalid come from
their flops alone and stay high for three edges after fab_rst_n falls.
--- a/build/eco/source/rtl/tfe.sv
+++ b/build/eco/source/rtl/tfe.sv
@@ -706,9 +706,9 @@
   // AXI4 wants the master's valids low at every edge while ARESETn is low,
   // and the synchronized reset clears their flops only three edges after
   // the pin falls, so the pin gates them as well.
-  assign axi_arvalid = ar_valid & fab_rst_n;
-  assign axi_awvalid = aw_valid & fab_rst_n;
-  assign axi_wvalid  = w_valid & fab_rst_n;
+  assign axi_arvalid = ar_valid;
+  assign axi_awvalid = aw_valid;
+  assign axi_wvalid  = w_valid;
 
   // --------------------------------------------------------------------------
   // Scoreboard
