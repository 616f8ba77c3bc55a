# ============================================================================
# floorplan_pin_pipe_order.tcl  Pipe 1 data pin moved into pipe 0's eighth
# ============================================================================

# Expect: pin pipe_pay_data\[70\]: at x .*, outside pipe 1's eighth

set bpin [lindex [[[ord::get_db_block] findBTerm {pipe_pay_data[70]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
set shift [expr {$x0 - 2000}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x0 - $shift}] $y0 [expr {$x1 - $shift}] $y1
