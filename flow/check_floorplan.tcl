# ============================================================================
# check_floorplan.tcl  Floorplan and scan rules on a placed design
# ============================================================================

# Reads CHECK_DB, applies the Tcl file CHECK_CASE to it if one is given, and
# exits 1 on the first rule broken in each group.

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set misses 0
proc miss {text} {
  puts "MISS $text"
  incr ::misses
}
proc um {value} {
  expr {$value / double($::dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# ----------------------------------------------------------------------------
# Settings against the specification
# ----------------------------------------------------------------------------

if {$core_utilization != 0.53} { miss "settings: core utilization $core_utilization, not 0.53" }
if {$frozen_die ne {273.942 171.180}} { miss "settings: frozen die $frozen_die, not 273.942 171.180" }
if {$core_aspect != 1.6} { miss "settings: aspect $core_aspect, not 1.6" }
if {$max_layer ne "M7"} { miss "settings: top routing layer $max_layer, not M7" }

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# The die is the one derived at RTL freeze
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
if {abs($aspect - 1.6) > 0.02} { miss [format "outline: aspect %.3f, not 1.6" $aspect] }
lassign $frozen_die frozen_width frozen_height
if {abs($die_x1 - $die_x0 - $frozen_width) > 0.001 || abs($die_y1 - $die_y0 - $frozen_height) > 0.001} {
  miss [format "outline: die %.3f x %.3f um, not the frozen %.3f x %.3f" \
          [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $frozen_width $frozen_height]
}
puts [format "outline: die %.3f x %.3f um (frozen %.3f x %.3f)" \
        [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $frozen_width $frozen_height]

# Fill and decap cells of the finished layout are not part of the count
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
}
set utilization [expr {100.0 * ($cells + $macros) / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.2f%% (cells %.1f um2, macros %.1f um2)" $utilization $cells $macros]
# The placed design holds at least the specification's 53%, and repair may
# add at most 8 points above it
if {$utilization > 100 * $core_utilization + 8.0} {
  miss [format "utilization: %.2f%%, over %.0f%% and 8 points of repair in the frozen outline" $utilization [expr {100 * $core_utilization}]]
}
if {$utilization < 100 * $core_utilization} {
  miss [format "utilization: %.2f%%, below the specification's %.0f%% in the frozen outline" $utilization [expr {100 * $core_utilization}]]
}

# ----------------------------------------------------------------------------
# Macros: places, orientations and halos
# ----------------------------------------------------------------------------

set buffers {}
set north {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} { miss "macro [$inst getName]: orientation $orient" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    miss "macro [$inst getName]: status [$inst getPlacementStatus], not fixed"
  }
  if {$master eq "fakeram_256x128"} {
    regexp {pipe\W*(\d+)} [$inst getName] -> pipe
    lappend buffers [list $pipe $inst]
  } else {
    lappend north $inst
  }
}

set previous -1.0
foreach entry [lsort -integer -index 0 $buffers] {
  lassign $entry pipe inst
  set box [$inst getBBox]
  set wanted [expr {$pipe % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $wanted} { miss "pipe buffer $pipe: orientation [$inst getOrient], not $wanted" }
  if {[um [$box xMin]] <= $previous} { miss "pipe buffer $pipe: not east of buffer [expr {$pipe - 1}]" }
  if {abs([um [$box yMin]] - [um [$core yMin]] - $link_strip) > 0.3} { miss "pipe buffer $pipe: not on the link strip" }
  if {[um [$box xMin]] < [um [$core xMin]] + $west_column} { miss "pipe buffer $pipe: inside the west column" }
  set previous [um [$box xMin]]
}
if {[llength $buffers] != 8} { miss "pipe buffers: [llength $buffers], not 8" }

foreach inst $north {
  if {abs([um [[$inst getBBox] yMax]] - [um [$core yMax]]) > $fabric_band + 0.3} {
    miss "macro [$inst getName]: not at the north edge"
  }
}

# No cell but a tap in a halo
set halo [expr {round($macro_halo * $dbu) - 1}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} continue
  set box [$inst getBBox]
  foreach keepout $boxes {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {[incr intruders] <= 5} { miss "halo of $name: holds [$inst getName]" }
    }
  }
}

# ----------------------------------------------------------------------------
# Pins: sides, order and layers
# ----------------------------------------------------------------------------

proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $layer
}

proc side_of {x y} {
  set edge 0.5
  if {$y < $::die_y0 + $edge} { return south }
  if {$y > $::die_y1 - $edge} { return north }
  if {$x < $::die_x0 + $edge} { return west }
  if {$x > $::die_x1 - $edge} { return east }
  return inside
}

set segment [expr {($die_x1 - $die_x0) / 8.0}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set place [pin_place $name]
  if {$place eq ""} { miss "pin $name: not placed"; continue }
  lassign $place x y layer
  if {[scan $layer M%d level] != 1 || $level < 1 || $level > 7} { miss "pin $name: on $layer" }
  set side [side_of $x $y]
  switch -glob $name {
    pipe_* {
      set wanted south
      regexp {\[(\d+)\]} $name -> bit
      set width [expr {[string match *_data* $name] ? 64 : [string match *_bytes* $name] ? 3 : [regexp {anchor|row|col} $name] ? 8 : 1}]
      set pipe [expr {$bit / $width}]
      if {$x < $die_x0 + $pipe * $segment || $x > $die_x0 + ($pipe + 1) * $segment} {
        miss [format "pin %s: at x %.2f, outside pipe %d's eighth of the south edge" $name $x $pipe]
      }
    }
    axi_*    { set wanted north }
    default  { set wanted west }
  }
  if {$side ne $wanted} { miss "pin $name: on the $side side, not $wanted" }
}

# ----------------------------------------------------------------------------
# Scan chains, once stitched
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_domain.tcl]

# Scan inputs and ports that a net reaches through buffers and inverters,
# which repair puts into the chains
proc scan_loads {net} {
  set found {}
  set ports {}
  set waiting [list $net]
  for {set depth 0} {$depth < 12 && [llength $waiting]} {incr depth} {
    set next_nets {}
    foreach net $waiting {
      lappend ports {*}[lmap bterm [$net getBTerms] { $bterm getName }]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
          continue
        }
        set outputs [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
        set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
        if {[llength $inputs] == 1 && [llength $outputs] == 1 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next_nets [[lindex $outputs 0] getNet]
        }
      }
    }
    set waiting $next_nets
  }
  list $found $ports
}

set chains 0
for {set chain 0} {$chain < 32} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} continue
  lassign [scan_loads $net] next ports
  if {![llength $next]} continue
  incr chains
  set domain [expr {$chain < 28 ? "core" : $chain < 31 ? "fabric" : "ring"}]
  set length 0
  set last ""
  set seen {}
  set wrong 0
  while {[llength $next] == 1} {
    set inst [lindex $next 0]
    if {[dict exists $seen $inst]} break
    dict set seen $inst 1
    incr length
    set last $inst
    set found [clock_domain [$inst findITerm CLK]]
    if {$found ne $domain && [incr wrong] == 1} {
      miss "scan chain $chain: [$inst getName] is on the $found clock, not $domain"
    }
    lassign [scan_loads [[$inst findITerm QN] getNet]] next ports
  }
  if {[llength $next] > 1} { miss "scan chain $chain: forks after [$last getName]" }
  if {$length > $scan_chain_limit} { miss "scan chain $chain: $length flops, over $scan_chain_limit" }
  if {$last ne "" && [string match *meta_q* [$last getName]]} { miss "scan chain $chain: ends on [$last getName]" }
  if {"scan_out\[$chain\]" ni $ports} { miss "scan chain $chain: does not reach scan_out\[$chain\]" }
}
puts "scan chains stitched: $chains"
if {$chains != 0 && $chains != 32} { miss "scan chains: $chains stitched, not 32" }

# ----------------------------------------------------------------------------
# Cell mix: SLVT share of the logic cells
# ----------------------------------------------------------------------------

# Taps, fill and decaps carry no logic and are left out of the count
set slvt_limit 35.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
  incr logic_cells
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
}
set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 0.0}]
puts [format "SLVT share %.2f%% (%d of %d logic cells)" $slvt_share $slvt_cells $logic_cells]
if {$slvt_share > $slvt_limit} {
  miss [format "SLVT share: %.2f%%, over %.0f%%" $slvt_share $slvt_limit]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses} {
  puts "FLOORPLAN CHECK FAIL: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
