deliberate test bug: the fabric's abort clears TABLE_DONE of a table
load that had finished.
--- a/build/eco/source/rtl/tfe_offset_table.sv
+++ b/build/eco/source/rtl/tfe_offset_table.sv
@@ -104,7 +104,7 @@
   // A start during the fabric's abort is accepted and aborted at once, so
   // it clears TABLE_DONE. The abort alone leaves the bit as it was.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | abort) begin
       table_done <= 1'b0;
     end else if (start_table) begin
       table_done <= start & (cfg_table_count == '0);
