# ============================================================================
# floorplan_outline.tcl  Die widened by 2.16 um past the frozen outline
# ============================================================================

# Expect: outline: die 282.744 x 175.770 um, not the frozen 280.584 x 175.770

set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2160}] [$die yMax]]
