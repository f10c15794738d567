# Clock tree preparation

# Estimate clock wires on M5
# The platform estimates clock wires at 51 mohm/um and M5 has 19, so the stock
# figure makes the builder insert more buffers than the routed tree needs.
set_wire_rc -clock -layer M5

# Detach every macro clock pin from the clock net
# The builder would give the 20 macros a tree of their own, with its own
# insertion delay. The hook after the tree taps them from the register tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::tmu_macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne $clock_net } { continue }
    lappend ::tmu_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if { [llength $::tmu_macro_clocks] != 22 } {
  error "Clock tree: found [llength $::tmu_macro_clocks] macro clock pins, expected 22"
}
puts "Clock tree: [llength $::tmu_macro_clocks] macro clock pins detached until the tree is built"

# Clone each clock gate whose registers spread wider than one region
# In route-4 one gate clocked registers spread over up to 240 um, and its
# wires reached 157 ps of slew at TT against 60. Each clone takes the
# registers of one region no wider or taller than TMU_GATE_REGION um and
# stands at their centre, on the gate's clock, enable and test enable nets,
# and is named after the gate.
set dbu [$block getDbUnitsPerMicron]
set region [expr {round($::env(TMU_GATE_REGION) * $dbu)}]

# Halve a list of {item x y} along its longer side until each part fits the span
proc split_by_span { items limit } {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { [llength $items] < 2 || max($wide, $tall) <= $limit } {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_span [lrange $sorted $half end] $limit]]
}

# Centre of a list of {item x y}
proc centre_of_items { items } {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  return [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set clone_count 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  if { [llength $sinks] == 0 } { continue }
  set groups [split_by_span $sinks $region]
  $gate setLocation {*}[centre_of_items [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
    foreach iterm [$gate getITerms] {
      if { [$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $block [$block makeNewNetName NULL gate_clone_net]]
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    $clone setLocation {*}[centre_of_items $group]
    $clone setPlacementStatus PLACED
    incr clone_count
  }
}
global_connect
detailed_placement
puts "Clock tree: [llength $gates] clock gates, $clone_count clones for regions of $::env(TMU_GATE_REGION) um"
