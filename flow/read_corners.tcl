# ============================================================================
# read_corners.tcl  Both corners, a stage database and constraints
# ============================================================================

# Set stage_input to a database (.odb) before sourcing. Stages from the clock
# tree on are timed at SS and FF in one session.

source [file join [file dirname [info script]] settings.tcl]
source $layout_hooks
file mkdir $build_dir

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $stage_input

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------

set ::clock_tree_built [expr {[info exists stage_tree_built] && $stage_tree_built}]
read_sdc $design_root/constraints/tfe_flow.sdc
source $rc_script
set_wire_rc -clock -layer M5

# Estimates then foretell extraction
hook_estimate_rules $rcx_rules
set_dont_use $dont_use_cells

# The register clock gate's cell stays usable, so the tree builder can copy
# gates; no repair inserts a gate
if {$clock_gating} { unset_dont_use $clock_gate_cell }
