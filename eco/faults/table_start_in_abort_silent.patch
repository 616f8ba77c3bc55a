deliberate test bug: a table load start that meets the fabric's abort
sets no ABORTED, so the load neither runs nor ends.
--- a/build/eco/source/rtl/tfe_scoreboard.sv
+++ b/build/eco/source/rtl/tfe_scoreboard.sv
@@ -115,7 +115,7 @@
       aborting      <= 1'b0;
       event_aborted <= 1'b0;
     end else begin
-      event_aborted <= abort & (table_busy | start_table | start_viewport);
+      event_aborted <= abort & (table_busy | start_viewport);
       if (start_viewport & !abort) begin
         viewport_busy <= 1'b1;
         aborting      <= 1'b0;
