# ============================================================================
# floorplan_pin_layer.tcl  Ring interrupt pin lifted to M8
# ============================================================================

# Expect: pin ring_irq: on M8

set bpin [lindex [[[ord::get_db_block] findBTerm ring_irq] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M8] $x0 $y0 $x1 $y1
