# ============================================================================
# chains.tcl  Scan chains of a database, traced from scan_in
# ============================================================================

# A chain runs from scan_in to scan_out through SI pins, with buffers of the
# shift's hold repair and the repair's inverter pairs between some flops
proc next_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list $inst $iterm]
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [concat $found [next_flops [$out getNet]]]
        }
      }
    }
  }
  return $found
}

proc chain_flops {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next [next_flops $net]
    if {![llength $next]} break
    if {[llength $next] > 1} { error "ECO: chain $index forks after [llength $flops] flops" }
    set inst [lindex $next 0 0]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 2000} { error "ECO: chain $index does not end" }
  }
  return $flops
}
