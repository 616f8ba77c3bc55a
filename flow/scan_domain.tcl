# ============================================================================
# scan_domain.tcl  Clock domain of a flop by its controller
# ============================================================================

set controllers {core u_core_clock fabric u_fabric_clock ring u_ring_clock}

# Controller whose output clocks the pin, through buffers, inverters and
# register clock gates (by their clock input)
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    dict for {domain prefix} $::controllers {
      if {[string match $prefix* [$inst getName]]} { return $domain }
    }
    set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[string match $::clock_gate_family [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm $::clock_gate_clock_pin]]
    }
    if {[llength $inputs] != 1} { return "" }
    set iterm [lindex $inputs 0]
  }
  return ""
}
