deliberate test bug: the fabric's flush clears DONE_COUNT, so a fabric
reset loses the tiles that the viewport completed before it.
--- a/build/eco/source/rtl/tfe_scoreboard.sv
+++ b/build/eco/source/rtl/tfe_scoreboard.sv
@@ -60,7 +60,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst | start_viewport) begin
+    if (rst | start_viewport | fabric_flush) begin
       done_count <= '0;
     end else if (mark_new) begin
       done_count <= done_count + 11'd1;
