# ============================================================================
# floorplan_pin_side.tcl  AXI read valid moved to the west edge
# ============================================================================

# Expect: pin axi_arvalid: on the west side, not north

set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm axi_arvalid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set depth [expr {[$box yMax] - [$box yMin]}]
set middle [expr {[[$block getDieArea] yMax] / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 $middle $depth [expr {$middle + $width}]
