# ============================================================================
# floorplan_utilization.tcl  Decap cells added beyond the repair margin
# ============================================================================

# Expect: utilization: .*, against 53% at the floorplan and 8 points of repair

set block [ord::get_db_block]
set decap [[ord::get_db] findMaster DECAPx10_ASAP7_75t_L]
for {set index 0} {$index < 20000} {incr index} {
  odb::dbInst_create $block $decap "extra_decap_$index"
}
