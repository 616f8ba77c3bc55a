deliberate test bug: the scoreboard takes a viewport start that meets the
fabric's abort as a running job, which nothing then ends.
--- a/build/eco/source/rtl/tfe_scoreboard.sv
+++ b/build/eco/source/rtl/tfe_scoreboard.sv
@@ -116,7 +116,7 @@
       event_aborted <= 1'b0;
     end else begin
       event_aborted <= abort & (table_busy | start_table | start_viewport);
-      if (start_viewport & !abort) begin
+      if (start_viewport) begin
         viewport_busy <= 1'b1;
         aborting      <= 1'b0;
       end else if (viewport_busy) begin
