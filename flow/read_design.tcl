# ============================================================================
# read_design.tcl  Libraries, design and constraints for a stage
# ============================================================================

# Set stage_input to a netlist (.v) or a database (.odb) before sourcing.

source [file join [file dirname [info script]] settings.tcl]
file mkdir $build_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach lib $slow_libs {
  read_liberty $lib
}

if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lef $macro_lef] {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design $design_name
}

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------

read_sdc $design_root/constraints/tfe_flow.sdc
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# The register clock gate's cell stays usable, so the tree builder can copy
# gates; no repair inserts a gate
if {$clock_gating} { unset_dont_use $clock_gate_cell }
