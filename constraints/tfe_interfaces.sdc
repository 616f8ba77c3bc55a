# ============================================================================
# tfe_interfaces.sdc  Port drivers, loads, budgets and resets
# ============================================================================

# The mode file gives each interface its clock, budget (ps) and load (fF)
# in interface_table, after its clocks and case analysis.

set reset_ports [get_ports {core_rst_n fab_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

foreach {interface pattern clock budget load} $interface_table {
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $outputs]} {
    set_load $load $outputs
  }
}

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

foreach {interface pattern clock budget load} $interface_table {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset pins are asynchronous and each meets its own synchronizer. Each
# takes an arrival at its domain's clock (scan_clk where that clock is off)
# so that the bound below is timed. They are bounded like a clock crossing,
# and their hold check is cut.
foreach {port clock} {core_rst_n core_clk fab_rst_n fab_clk ring_rst_n ring_clk} {
  if {$clock ni $mode_clocks} {
    set clock scan_clk
  }
  set_input_delay 0 -clock $clock [get_ports $port]
}
set_max_delay 1000 -from $reset_ports
set_false_path -hold -from $reset_ports
