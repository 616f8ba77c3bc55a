# ============================================================================
# place.tcl  Global and detailed placement with repair
# ============================================================================

set stage_input [file join [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}] 2_floorplan.odb]
source [file join [file dirname [info script]] read_design.tcl]
set flow_dir [file dirname [info script]]
set block [ord::get_db_block]

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_placement_padding -global -left $place_pad -right $place_pad
global_placement -timing_driven -density $place_density
write_db $build_dir/3_1_global.odb

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
