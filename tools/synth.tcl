# ============================================================================
# synth.tcl  Synthesis of tfe with gatesyn
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
file mkdir $build_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Libraries, macros last
read_liberty -dont_use $dont_use_cells $slow_libs
read_lef [concat $tech_lef $cell_lef $macro_lef]

# Registers keep their names and stay apart for the layout-to-RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design_name -parameter CONTEXT_DEPTH=$context_depth $rtl_files
read_sdc -read_dir /opt/signoff $synth_sdc

# The inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort high -stages $build_dir/1_synth.stages

report_results
report_results > $build_dir/1_synth.results.txt
report_cell_usage > $build_dir/1_synth.cells.txt
report_estimate > $build_dir/1_synth.estimate.txt
report_checks -path_count 20 > $build_dir/1_synth.paths.txt
write_netlist $synth_netlist
