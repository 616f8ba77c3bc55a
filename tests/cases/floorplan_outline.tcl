# ============================================================================
# floorplan_outline.tcl  Die widened by 2.16 um past the frozen outline
# ============================================================================

# Expect: outline: die 276.102 x 171.180 um, not the frozen 273.942 x 171.180

set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2160}] [$die yMax]]
