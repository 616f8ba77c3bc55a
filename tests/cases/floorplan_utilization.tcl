# ============================================================================
# floorplan_utilization.tcl  Buffers added beyond the repair margin
# ============================================================================

# Expect: utilization: .*, over 53% and 8 points of repair in the frozen outline

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
for {set index 0} {$index < 20000} {incr index} {
  odb::dbInst_create $block $buffer "extra_buffer_$index"
}
