# ============================================================================
# tfe_clocks.sdc  Clocks, uncertainty and derates
# ============================================================================

# The mode file names its clocks in mode_clocks. Times in ps.

#                 period  setup  hold
set clock_table {
  core_clk         1176     35     8
  fab_clk          1000     30     8
  ring_clk        10000     35     8
  scan_clk        10000     35     8
}

foreach {clock period setup hold} $clock_table {
  if {$clock ni $mode_clocks} continue
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold $hold [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit's macros have a typical view only, so they take twice the derate
foreach macro {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}
