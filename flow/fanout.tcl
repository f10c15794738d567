# High-fanout nets

# Split every data net with more loads than the trigger into a buffer tree by
# location, after global placement. The resizer spends hours on a net such as
# scan_en, which reaches every scan flop and clock gate, so the trees are built
# here and the smaller nets are left to the resizer. Clock nets are left to the
# tree builder.

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::env(TMU_FANOUT_BUFFER)]
set trigger $::env(TMU_FANOUT_TRIGGER)
set limit $::env(TMU_MAX_FANOUT)
if { $buffer eq "NULL" } {
  error "Fanout: no master $::env(TMU_FANOUT_BUFFER)"
}

# Find the centre of the instance that owns a pin
proc pin_location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve a list of {iterm x y} along its longer side until each part fits the limit
proc split_loads { loads limit } {
  if { [llength $loads] <= $limit } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

# Release the nets that global placement held from the resizer
if { [info exists ::tmu_held_nets] } {
  foreach name $::tmu_held_nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "Fanout: held net $name is gone"
    }
    $net setDoNotTouch 0
  }
}

# Collect the nets over the trigger that carry no clock
set nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} } { continue }
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $loads] <= $trigger } { continue }
  set clocked 0
  foreach iterm $loads {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      set clocked 1
      break
    }
  }
  if { !$clocked } {
    lappend nets $net
  }
}

# Build each tree level by level, from the loads up to the driver
set added {}
foreach net $nets {
  set name [$net getName]
  set loads [lmap iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    list $iterm {*}[pin_location $iterm]
  }]
  set levels 0
  while { [llength $loads] > $limit } {
    set next {}
    foreach group [split_loads $loads $limit] {
      set xs [lmap load $group { lindex $load 1 }]
      set ys [lmap load $group { lindex $load 2 }]
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      set inst [odb::dbInst_create $block $buffer [$block makeNewInstName NULL fanout]]
      set branch [odb::dbNet_create $block [$block makeNewNetName NULL fanout]]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$inst findITerm Y] connect $branch
      set input [$inst findITerm A]
      $input connect $net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next [list $input $x $y]
      lappend added [$inst getName]
    }
    set loads $next
    incr levels
  }
  puts "Fanout: $name split into $levels levels"
}
global_connect
puts "Fanout: [llength $nets] nets over $trigger loads, [llength $added] buffers added in groups of up to $limit"
