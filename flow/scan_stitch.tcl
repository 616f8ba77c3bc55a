# ============================================================================
# scan_stitch.tcl  Scan chains by clock domain and location
# ============================================================================

# Sourced by place.tcl after global placement. Chains 0 to 27 are core, 28
# to 30 fabric and 31 ring. Each domain is cut into vertical stripes
# of equal flop count, one chain a stripe, ordered bottom to top. A
# synchronizer's first stage is always followed by its own second stage, so
# no chain ends on it and it feeds no other flop.

set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_domain.tcl]

# ----------------------------------------------------------------------------
# Flops by domain, synchronizer stages paired
# ----------------------------------------------------------------------------

set units {core {} fabric {} ring {}}

# Register names carry the cell kind after a dollar sign, which can differ
# between the two stages
set by_register {}
foreach inst [$block getInsts] {
  dict set by_register [regsub {\$.*$} [$inst getName] ""] $inst
}
set followers {}
set leaders {}
dict for {register inst} $by_register {
  if {[string match *meta_q* $register]} {
    set follower [string map {meta_q sync_q} $register]
    if {[dict exists $by_register $follower]} {
      dict set followers [dict get $by_register $follower] $inst
      dict set leaders $inst [dict get $by_register $follower]
    }
  }
}

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $followers $inst]} continue
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "scan stitch: no controller clocks [$inst getName]"
  }
  set members [list $inst]
  if {[dict exists $leaders $inst]} {
    lappend members [dict get $leaders $inst]
  }
  lassign [$inst getLocation] x y
  dict lappend units $domain [list $x $y $members]
}

# ----------------------------------------------------------------------------
# Stripes, then chains
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set report [open $build_dir/3_place.scan.txt w]
puts $report [format "%-6s %-8s %6s" chain domain flops]
set chain 0
foreach {domain count} $scan_chains {
  set sorted [lsort -integer -index 0 [dict get $units $domain]]
  set total 0
  foreach unit $sorted { incr total [llength [lindex $unit 2]] }
  # Chains are stitched even when too long, so that the placement goes on;
  # the floorplan check fails on them
  if {$total > $count * $scan_chain_limit} {
    puts "WARNING scan stitch: $total $domain flops do not fit $count chains of $scan_chain_limit"
  }

  set per_chain [expr {double($total) / $count}]
  set taken 0
  for {set index 0} {$index < $count} {incr index} {
    set stripe {}
    while {[llength $sorted] && $taken < round(($index + 1) * $per_chain)} {
      set sorted [lassign $sorted unit]
      lappend stripe $unit
      incr taken [llength [lindex $unit 2]]
    }

    set net [port_net "scan_in\[$chain\]"]
    set length 0
    foreach unit [lsort -integer -index 1 $stripe] {
      foreach inst [lindex $unit 2] {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        incr length
      }
    }

    # scan_out stood tied low until now
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $net
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
      set loads [lmap iterm [$tie_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {![llength $loads]} {
        foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie_net
      }
    }

    puts $report [format "%-6d %-8s %6d" $chain $domain $length]
    incr chain
  }
}
close $report
