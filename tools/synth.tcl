# ============================================================================
# synth.tcl  Synthesis of tfe with gatesyn
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
file mkdir $build_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Libraries, macros last
read_liberty -dont_use $dont_use_cells $slow_libs
read_lef [concat $tech_lef $cell_lef $macro_lef]

# Registers keep their names and stay apart for the layout-to-RTL check.
# REGISTER_POLICY=free is a report-only run (make synth-free): its register
# record names the registers that synthesis would drop or join; its netlist
# is never laid out.
set register_policy [expr {[info exists ::env(REGISTER_POLICY)] ? $::env(REGISTER_POLICY) : "keep"}]
if {$register_policy eq "keep"} {
  set_register_policy keep
  set_keep_registers
  set_design_rules -same_polarity
} elseif {$register_policy eq "free"} {
  set_register_policy free
} else {
  error "synth.tcl: REGISTER_POLICY must be keep or free, not $register_policy"
}

# Clock gates from the RTL's enables, SLVT, with hints for the equivalence
# check. Only the gate cell is freed from the cells barred above.
if {$clock_gating} {
  unset_dont_use $clock_gate_cell
  set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits -max_bits $clock_gate_max_bits \
    -except $clock_gate_except
}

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

# Each register bit with its fate and the clock gate before it, and the list
# of the register clock gates that synthesis inferred, for the scan swap
write_register_record $build_dir/1_synth.registers.tsv
set gates [dict create]
set record [open $build_dir/1_synth.registers.tsv]
gets $record
while {[gets $record line] >= 0} {
  set fields [split $line \t]
  if {[regexp {clock gate (\S+)} [lindex $fields 5] -> gate]} {
    dict incr gates [string trimright $gate ,;]
  }
}
close $record
set list [open $build_dir/1_synth.clock_gates.txt w]
puts $list "# Register clock gates inferred by synthesis: instance and register bits behind it"
dict for {gate bits} $gates { puts $list "$gate $bits" }
close $list
