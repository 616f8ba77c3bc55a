# ============================================================================
# pin_order_swapped.tcl  Pipe 1 payload data bits 70 and 71 swapped
# ============================================================================

# Expect: pin order: south position 204 holds pipe_pay_data\[71\], released pipe_pay_data\[70\]

set block [ord::get_db_block]
set boxes {}
foreach name {pipe_pay_data[70] pipe_pay_data[71]} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend boxes [list $box [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach name {pipe_pay_data[71] pipe_pay_data[70]} entry $boxes {
  lassign $entry box layer x0 y0 x1 y1
  odb::dbBox_destroy $box
  odb::dbBox_create [lindex [[$block findBTerm $name] getBPins] 0] $layer $x0 $y0 $x1 $y1
}
