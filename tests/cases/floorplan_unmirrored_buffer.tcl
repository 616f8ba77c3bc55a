# ============================================================================
# floorplan_unmirrored_buffer.tcl  Pipe buffer 2 turned back to R0
# ============================================================================

# Expect: pipe buffer 2: orientation R0, not MY

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {pipe\W*2\W} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
