# ============================================================================
# floorplan_slvt_share.tcl  RVT logic cells turned into SLVT twins
# ============================================================================

# Expect: SLVT share: .*, over 35%

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![string match *_R $name]} continue
  set twin [$db findMaster [regsub {_R$} $name _SL]]
  if {$twin ne "NULL"} { $inst swapMaster $twin }
}
