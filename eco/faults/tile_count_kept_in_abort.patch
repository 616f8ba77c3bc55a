deliberate test bug: a viewport start that meets the fabric's abort
leaves TILE_COUNT at the previous viewport's count.
--- a/build/eco/source/rtl/tfe_parser.sv
+++ b/build/eco/source/rtl/tfe_parser.sv
@@ -152,7 +152,7 @@
   // so it clears the counts like any other start. The abort itself leaves
   // them, since only a core reset clears the completion status.
   always_ff @(posedge clk) begin
-    if (rst | start_viewport) begin
+    if (rst | start) begin
       tile_count       <= '0;
       tile_count_valid <= 1'b0;
     end else if (header_in & !abort) begin
