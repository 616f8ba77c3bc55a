# ============================================================================
# layout_hooks.tcl  laypnr commands behind the flow's layout steps
# ============================================================================

# The flow scripts call these procs where a step has no OpenROAD command.
# Another layout tool takes a hooks file of its own (PLACE_ROUTE_HOOKS).

# Estimates that foretell the extraction rules
proc hook_estimate_rules {rules} {
  set_extraction_rules_file $rules
}

# Extraction that timing reads at once. Every net is priced exactly: the
# selective default read some hold buffers' slew 12% below sign-off.
proc hook_extract {rules} {
  extract_parasitics -for_timing -exact -ext_model_file $rules
}

# Preferred routing layers of a list of nets
proc hook_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Setup and limit repair on extracted wires, with routing and extraction
proc hook_routed_repair {rules setup_margin design_args route_args} {
  repair_routed_timing \
    -skip_hold \
    -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $rules -exact] \
    -design_args $design_args \
    -route_args $route_args
}

# Hold repair on extracted wires, with routing and extraction. Setup is
# guarded by the same rounds, with no margin of its own.
proc hook_routed_hold_repair {rules hold_margin route_args} {
  repair_routed_timing \
    -rounds 2 \
    -skip_design \
    -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -exact] \
    -route_args $route_args
}

# Router markers and wiring faults of the routed design
proc hook_route_check {report} {
  detailed_route -check_only -output_drc $report
  set markers [regexp -all {violation type} [exec cat $report]]
  list $markers [check_wiring]
}

# The first line that the writers put into a view names the tool and its
# build. It is dropped, so that a view's text rests on the design alone.
proc hook_view_text {file} {
  set fp [open $file]
  set text [read $fp]
  close $fp
  if {[regexp {^(#|/\*) generated-by: [^\n]*\n} $text first]} {
    set text [string range $text [string length $first] end]
  }
  return $text
}
