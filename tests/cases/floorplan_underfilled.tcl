# ============================================================================
# floorplan_underfilled.tcl  Inverters removed, below the starting utilization
# ============================================================================

# Expect: utilization: .*, below the specification's 53% in the frozen outline

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match INVx1_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
