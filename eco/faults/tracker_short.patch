deliberate test bug: the tracker counts itself full three places early, at
125 bursts. The rate stays full at 140 ns and falls below the bound of the
completion entries at 170 ns.
--- a/build/eco/source/rtl/tfe_axi_write.sv
+++ b/build/eco/source/rtl/tfe_axi_write.sv
@@ -63,7 +63,7 @@
   // last beat, so bursts follow each other without a gap.
   assign burst_done = (beats_left == '0) | (fetch & (beats_left == 4'd1));
   assign issue      = !burst_empty & !core_flush & burst_done & !address_valid[1]
-                    & (owed != 8'(OUTSTANDING)) & (!burst_tile_last | (reserved != 5'(COMPLETIONS)));
+                    & (owed != 8'(OUTSTANDING - 3)) & (!burst_tile_last | (reserved != 5'(COMPLETIONS)));
 
   assign burst_pop = issue;
 
