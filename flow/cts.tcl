# Clock gates and macro clock taps after the clock tree

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [[$block findBTerm clk] getNet]
set early_target $::env(TMU_MACRO_EARLY_PS)
set report_dir $::env(TMU_REPORT_DIR)
file mkdir $report_dir

# Update timing without printing
proc update_clock_timing { } {
  estimate_parasitics -placement
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
}

# Latest (max) or earliest (min) rising clock arrival at a pin, in ps
proc clock_arrival { pin_name side } {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set arrivals {}
  while { [$paths has_next] } {
    lappend arrivals [[$paths next] arrival]
  }
  $paths finish
  if { [llength $arrivals] == 0 } {
    error "Clock tree: no clock arrives at $pin_name"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$arrivals]]
}

# Mean of a list
proc mean { values } {
  return [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# Driver of a net, or NULL when a port drives it
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Arrival at the driver of a net, taking the clock port as time zero
proc net_arrival { net } {
  set driver [net_driver $net]
  if { $driver eq "NULL" } {
    return 0.0
  }
  return [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" max]
}

# Mean latest arrival at a list of clock pins
proc pins_arrival { pins } {
  return [mean [lmap pin $pins { clock_arrival $pin max }]]
}

# Halve a list of {item x y} along its longer side until each part holds at
# most limit items within span dbu
proc split_by_location { items limit { span 0 } } {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { [llength $items] <= $limit && ($span == 0 || max($wide, $tall) <= $span) } {
    return [list $items]
  }
  if { [llength $items] < 2 } {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]]
}

# Centre of a list of {item x y}
proc centre_of { items } {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  return [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]]
}

# Clock pins of the registers that drive a macro's data inputs, through logic
proc input_registers { macro } {
  set seen [dict create]
  set registers {}
  set pending {}
  foreach iterm [$macro getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" } {
      lappend pending [$iterm getNet]
    }
  }
  while { [llength $pending] > 0 && [dict size $seen] < 20000 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [net_driver $net]
    if { $driver eq "NULL" } { continue }
    set inst [$driver getInst]
    if { [dict exists $seen [$inst getName]] } { continue }
    dict set seen [$inst getName] 1
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend registers "[$inst getName]/CLK"
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $registers
}

# Collect the ungated part of the tree, from the clock port through buffers
proc ungated_tree { root } {
  set nets [list $root]
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] } { continue }
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend nets $output
        lappend pending $output
      }
    }
  }
  return $nets
}

# Rebuild the chain of delay buffers ahead of a clock input, from a tree net
# Only the chain buffers that this script made are removed.
proc build_chain { input origin stages } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set net [$input getNet]
  while { $net ne "NULL" && $net ne $origin } {
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![string match clock_delay* [[$driver getInst] getName]] } { break }
    set previous [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    set net $previous
  }
  lassign [lrange [$input getAvgXY] 1 2] x y
  set chain [list $origin]
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set buffer [odb::dbInst_create $block $master [$block makeNewInstName NULL clock_delay]]
    set output [odb::dbNet_create $block [$block makeNewNetName NULL clock_delay_net]]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [lindex $chain end]
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend chain $output
  }
  if { [$input getNet] ne "NULL" } {
    $input disconnect
  }
  $input connect [lindex $chain end]
  return $chain
}

# Add or remove chain stages by the offset that was measured
set ::stage_delay 22.0
proc correct_chain { input chain miss } {
  set stages [expr {[llength $chain] - 1}]
  set corrected [expr {max(0, $stages + round($miss / $::stage_delay))}]
  if { $corrected == $stages } {
    return $chain
  }
  return [build_chain $input [lindex $chain 0] $corrected]
}

# Split the long nets of the built tree
# The builder's last H-tree level drives up to 15 cluster buffers over about
# 100 um, and its upper levels run single wires of 60 um and more. Routed on
# M4 to M7, such nets reached 191 ps of slew at TT in route-4, against 60.
# A net whose loads spread wider than split_span gets one buffer for each
# group of loads within that span, at the group's centre, and a group farther
# than split_span from the driver is reached through repeaters on the way.
set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split_span [expr {round(30.0 * $dbu)}]

# A buffer at x y on a net, driving a new net, which it returns
proc clock_buffer_at { master net x y prefix } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master [$block makeNewInstName NULL $prefix]]
  set output [odb::dbNet_create $block [$block makeNewNetName NULL ${prefix}_net]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Repeaters from a driver at x0 y0 towards x1 y1, one every span, ending
# within span of the target; returns the net nearest the target
proc repeater_count { x0 y0 x1 y1 span } {
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  return [expr {max(0, int(ceil(double($distance) / $span)) - 1)}]
}
proc clock_reach { master net x0 y0 x1 y1 span } {
  set steps [repeater_count $x0 $y0 $x1 $y1 $span]
  for { set step 1 } { $step <= $steps } { incr step } {
    set f [expr {double($step) / ($steps + 1)}]
    set net [clock_buffer_at $master $net [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}] clock_repeater]
  }
  return $net
}

set split_nets 0
set split_buffers 0
foreach net [ungated_tree $root] {
  set driver [net_driver $net]
  if { $driver eq "NULL" } {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [lrange [$driver getAvgXY] 1 2] dx dy
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  if { [llength $loads] == 0 } { continue }
  set xs [concat $dx [lmap load $loads { lindex $load 1 }]]
  set ys [concat $dy [lmap load $loads { lindex $load 2 }]]
  if { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $split_span
    && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $split_span } { continue }
  # Every group takes as many stages as the farthest one, the missing ones
  # beside the driver, so that the split keeps the net's loads in step
  set groups [split_by_location $loads 16 $split_span]
  set most 0
  foreach group $groups {
    lassign [centre_of $group] gx gy
    set most [expr {max($most, [repeater_count $dx $dy $gx $gy $split_span])}]
  }
  foreach group $groups {
    lassign [centre_of $group] gx gy
    foreach load $group {
      [lindex $load 0] disconnect
    }
    set reach $net
    for { set pad [repeater_count $dx $dy $gx $gy $split_span] } { $pad < $most } { incr pad } {
      set reach [clock_buffer_at $split_master $reach $dx $dy clock_repeater]
    }
    set reach [clock_reach $split_master $reach $dx $dy $gx $gy $split_span]
    set output [clock_buffer_at $split_master $reach $gx $gy clock_split]
    foreach load $group {
      [lindex $load 0] connect $output
    }
  }
  incr split_nets
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if { [regexp {^clock_(split|repeater)} [$inst getName]] } { incr split_buffers }
}
puts "Clock tree: $split_nets long tree nets split, with $split_buffers buffers and repeaters"

# Rebuild the tree below each clock gate as one level of leaf buffers
# The builder gives each gate a tree of three or four levels, with dummy
# loads, and clocks the gate that much ahead of the free registers, which
# costs the enable path into the gate up to 200 ps. One level of BUFx8 leaves
# by location takes less, and a chain of delay buffers ahead of each gate then
# makes up the difference, so that the gate takes the clock later.
# A leaf takes at most 16 registers within 20 um: leaves of 20 registers
# grouped by count alone spanned up to 166 um in route-4, at up to 142 ps of
# slew at TT.
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set leaf_size 16
set leaf_span [expr {round(20.0 * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set removed_count 0
set leaf_count 0
set gate_sinks {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  set removed {}
  set dead_nets {}
  set pending [list $gated]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { [string match SDFH* [[$inst getMaster] getName]] } {
        lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
      lappend removed $inst
    }
    if { $net ne $gated } {
      lappend dead_nets $net
    }
  }
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach inst $removed {
    odb::dbInst_destroy $inst
  }
  foreach net $dead_nets {
    odb::dbNet_destroy $net
  }
  incr removed_count [llength $removed]
  $gate swapMaster $gate_master

  foreach group [split_by_location $sinks $leaf_size $leaf_span] {
    set leaf [odb::dbInst_create $block $leaf_master [$block makeNewInstName NULL gated_leaf]]
    set leaf_net [odb::dbNet_create $block [$block makeNewNetName NULL gated_leaf_net]]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $gated
    [$leaf findITerm Y] connect $leaf_net
    foreach sink $group {
      [lindex $sink 0] connect $leaf_net
    }
    $leaf setLocation {*}[centre_of $group]
    $leaf setPlacementStatus PLACED
    incr leaf_count
  }
  lappend gate_sinks [list $gate [lmap sink $sinks { string cat [[[lindex $sink 0] getInst] getName] /CLK }]]
}
global_connect
detailed_placement
puts "Clock tree: [llength $gates] gates rebuilt with $leaf_count leaf buffers, $removed_count tree cells removed"

# Registers on the ungated tree below a net
proc free_registers_below { net } {
  set registers {}
  foreach tree_net [ungated_tree $net] {
    foreach iterm [$tree_net getITerms] {
      if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
        lappend registers "[[$iterm getInst] getName]/CLK"
      }
    }
  }
  return $registers
}

# Delay the free registers towards the gated ones
# The builder gives the gates a tree of their own, and each gated register
# follows one gate and one leaf later than the gate's clock. In a trial of
# this flow the gated registers came -13 to +120 ps from the free ones, and
# a chain can only delay a gate. The free registers' tree therefore takes a
# chain at its root, up to the lateness of nine gates in ten, and the chains
# of the gates then bring the rest up to the free registers.
update_clock_timing
set free_registers [free_registers_below $root]
set free_mean [pins_arrival $free_registers]
set lateness [lsort -real [lmap entry $gate_sinks { expr {[pins_arrival [lindex $entry 1]] - $free_mean} }]]
set target [lindex $lateness [expr {int(0.9 * ([llength $lateness] - 1))}]]
if { $target > $::stage_delay / 2 } {
  # Walk down the single-load nets from the port to the first branch, and
  # take the branch that holds the most free registers
  set origin $root
  while { 1 } {
    set loads {}
    foreach iterm [$origin getITerms] {
      if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 0 } {
      error "Clock tree: no buffer below [$origin getName] to delay the free registers"
    }
    if { [llength $loads] > 1 } { break }
    set origin [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set branch ""
  set most -1
  foreach iterm $loads {
    set count [llength [free_registers_below [[[$iterm getInst] findITerm Y] getNet]]]
    if { $count > $most } {
      set most $count
      set branch $iterm
    }
  }
  set root_chain [build_chain $branch $origin [expr {round($target / $::stage_delay)}]]
  global_connect
  detailed_placement
  update_clock_timing
  set root_chain [correct_chain $branch $root_chain [expr {$target - ([pins_arrival $free_registers] - $free_mean)}]]
  global_connect
  detailed_placement
  update_clock_timing
  set delayed [expr {[pins_arrival $free_registers] - $free_mean}]
  set free_mean [pins_arrival $free_registers]
  puts [format "Clock tree: free registers delayed by %.1f ps in %d stages, for a target of %.1f ps" \
    $delayed [expr {[llength $root_chain] - 1}] $target]
}

# Bring the free registers' leaves to their mean arrival
# The split nets keep the loads of each net in step, but not the branches of
# the tree: in route-5 the free registers at the west and east edges
# (u_regs, u_retire.slot_valid) took the clock up to 110 ps after the mean of
# all registers, while a register at a port must lie within 55.6 ps of it at
# every corner. A leaf whose registers arrive more than TMU_LEAF_BALANCE_PS
# from the free registers' mean moves to the tree net that brings them
# nearest to it. The first pass may reach a net up to 100 um away through
# repeaters 40 um apart, taken at 20 ps each; two more passes measure again
# and move leaves within 40 um only. In route-6, on the routed tree a leaf
# 31 um past a balance repeater reached 81.8 ps of clock slew at TT and a
# net that took two leaves on its far side 61.5 ps.
# With 30 um, a trial of the stage on route-6's database left 136 free
# registers beyond 30 ps of their mean (166 with 40 um) and its worst clock
# net at 57.2 ps at SS in placement estimates (59.4 ps). Routed, route-7
# (30 um) then missed port skew (69.5 ps at SS) and clock-pin slew (69.0 ps at
# TT) where route-6 (40 um) had met both (35.1 ps and 48.2 ps), so the span
# is 40 um again.
# Free tree leaves: each net that drives registers, with its driver and their clock pins
proc free_leaf_nets { root } {
  set leaves {}
  foreach net [ungated_tree $root] {
    set driver [net_driver $net]
    if { $driver eq "NULL" } { continue }
    set registers {}
    foreach iterm [$net getITerms] {
      if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
        lappend registers "[[$iterm getInst] getName]/CLK"
      }
    }
    if { [llength $registers] > 0 } {
      lappend leaves [list $net $driver $registers]
    }
  }
  return $leaves
}

# The first of the repeaters placed ahead of a leaf, or the leaf
# The walk stops at a net with other loads, because a repeater that drives
# more than this chain belongs to another leaf's chain, which a later pass
# may have hung this leaf on. Walking on would move that leaf's chain too.
proc balance_top { inst } {
  while { 1 } {
    set net [[$inst findITerm A] getNet]
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![string match clock_balance* [[$driver getInst] getName]]
         || [llength [$net getITerms]] != 2 } {
      return $inst
    }
    set inst [$driver getInst]
  }
}

# Whether a tree net lies below an instance, so that moving the instance's
# input onto it would close a loop
proc net_below { net inst } {
  set driver [net_driver $net]
  while { $driver ne "NULL" } {
    set up [$driver getInst]
    if { $up eq $inst } {
      return 1
    }
    set input [$up findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return 0
    }
    set driver [net_driver [$input getNet]]
  }
  return 0
}

# Move each leaf whose registers are more than threshold from target to the
# tree net that brings them nearest to it: a net whose driver lies within
# span of the leaf directly, or, with reach > 0, one within reach through
# repeaters one span apart, each taken as repeater_ps. A net takes at most
# two moved leaves in a pass.
proc balance_leaves { root target span threshold reach repeater_ps } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set leaves [free_leaf_nets $root]
  # Nets above some leaf, with their arrival and their driver's place
  set above [dict create]
  foreach leaf $leaves {
    lassign $leaf net driver registers
    set up [[[$driver getInst] findITerm A] getNet]
    while { $up ne "NULL" && ![dict exists $above [$up getName]] } {
      set d [net_driver $up]
      if { $d eq "NULL" } { break }
      lassign [lrange [$d getAvgXY] 1 2] x y
      dict set above [$up getName] [list $up [net_arrival $up] $x $y]
      set up [[[$d getInst] findITerm A] getNet]
    }
  }
  set added [dict create]
  set moves {}
  foreach leaf $leaves {
    lassign $leaf net driver registers
    set arrival [pins_arrival $registers]
    if { abs($arrival - $target) <= $threshold } { continue }
    set top [balance_top [$driver getInst]]
    set input [$top findITerm A]
    set delay [expr {$arrival - [net_arrival [$input getNet]]}]
    lassign [lrange [$input getAvgXY] 1 2] lx ly
    set best ""
    set best_steps 0
    set best_miss [expr {abs($arrival - $target) - 10.0}]
    dict for {name entry} $above {
      lassign $entry cand cand_arrival cx cy
      set distance [expr {abs($cx - $lx) + abs($cy - $ly)}]
      if { $distance > max($span, $reach) } { continue }
      if { [dict exists $added $name] && [dict get $added $name] >= 2 } { continue }
      if { $cand eq [$input getNet] || $cand eq $net } { continue }
      # Keep off another leaf's repeater chain, which moves with that leaf
      if { [string match clock_balance* [[[net_driver $cand] getInst] getName]] } { continue }
      set steps [expr {$distance <= $span ? 0 : int(ceil(double($distance) / $span)) - 1}]
      set miss [expr {abs($cand_arrival + $steps * $repeater_ps + $delay - $target)}]
      if { $miss < $best_miss && ![net_below $cand $top] } {
        set best $cand
        set best_steps $steps
        set best_miss $miss
      }
    }
    if { $best eq "" } { continue }
    $input disconnect
    set head $top
    if { $best_steps > 0 } {
      lassign [lrange [[net_driver $best] getAvgXY] 1 2] cx cy
      for { set step 1 } { $step <= $best_steps } { incr step } {
        set f [expr {double($step) / ($best_steps + 1)}]
        set repeater [odb::dbInst_create $block $master [$block makeNewInstName NULL clock_balance]]
        set feed [odb::dbNet_create $block [$block makeNewNetName NULL clock_balance_net]]
        $feed setSigType CLOCK
        [$repeater findITerm Y] connect $feed
        [$head findITerm A] connect $feed
        $repeater setLocation [expr {round($lx + $f * ($cx - $lx))}] [expr {round($ly + $f * ($cy - $ly))}]
        $repeater setPlacementStatus PLACED
        set head $repeater
      }
    }
    [$head findITerm A] connect $best
    dict incr added [$best getName]
    lappend moves [list [expr {$arrival - $target}] [expr {[lindex [dict get $above [$best getName]] 1] + $best_steps * $repeater_ps + $delay - $target}] $best_steps]
  }
  return [list [llength $leaves] $moves]
}

set balance_threshold $::env(TMU_LEAF_BALANCE_PS)
set balance_span [expr {round(40.0 * $dbu)}]
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set reach [expr {$pass == 1 ? round(100.0 * $dbu) : 0}]
  lassign [balance_leaves $root $free_mean $balance_span $balance_threshold $reach 20.0] leaf_total moves
  global_connect
  detailed_placement
  update_clock_timing
  set free_arrivals [lmap pin $free_registers { clock_arrival $pin max }]
  set free_mean [mean $free_arrivals]
  set beyond 0
  foreach arrival $free_arrivals {
    if { abs($arrival - $free_mean) > $balance_threshold } { incr beyond }
  }
  puts [format "Clock tree: balance pass %d moved %d of %d leaves, %d repeaters; free registers at %.1f ps, %.1f to %.1f, %d beyond %.0f ps" \
    $pass [llength $moves] $leaf_total [tcl::mathop::+ 0 {*}[lmap move $moves { lindex $move 2 }]] $free_mean \
    [tcl::mathfunc::min {*}$free_arrivals] [tcl::mathfunc::max {*}$free_arrivals] $beyond $balance_threshold]
}

# Delay each gate by a chain of buffers until its registers meet the free ones
set chains {}
foreach entry $gate_sinks {
  lassign $entry gate sinks
  set input [$gate findITerm CLK]
  set stages [expr {max(0, round(($free_mean - [pins_arrival $sinks]) / $::stage_delay))}]
  dict set chains [$gate getName] [build_chain $input [$input getNet] $stages]
}
global_connect
detailed_placement

# Correct each chain once by the offset that was measured
update_clock_timing
foreach entry $gate_sinks {
  lassign $entry gate sinks
  set chain [dict get $chains [$gate getName]]
  dict set chains [$gate getName] [correct_chain [$gate findITerm CLK] $chain [expr {$free_mean - [pins_arrival $sinks]}]]
}
global_connect
detailed_placement
update_clock_timing
set spread [lmap entry $gate_sinks { expr {[pins_arrival [lindex $entry 1]] - $free_mean} }]
puts [format "Clock tree: free registers at %.1f ps, gated registers %.1f to %.1f ps from them" \
  $free_mean [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# Tap every macro through a buffer of its own beside its clock pins
# A bank's macros hang on the delay chain of the bank's access gate, at the
# net that puts them TMU_MACRO_EARLY_PS ahead of the channel registers. The
# bin tables and the window regfiles hang on the free tree, first at the
# nearest leaf buffer and then at the net that clocks them with the registers
# that drive their inputs.
# Repeaters ahead of a tap, one every span from the point x y towards the tap
# Returns the first of them, or the tap itself when it is within span.
proc tap_feed { tap x y span } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  lassign [lrange [[$tap findITerm A] getAvgXY] 1 2] tx ty
  set distance [expr {abs($tx - $x) + abs($ty - $y)}]
  set steps [expr {int(ceil(double($distance) / $span)) - 1}]
  set head $tap
  for { set step 1 } { $step <= $steps } { incr step } {
    set f [expr {double($step) / ($steps + 1)}]
    set repeater [odb::dbInst_create $block $master [$block makeNewInstName NULL clock_tap_repeater]]
    set net [odb::dbNet_create $block [$block makeNewNetName NULL clock_tap_repeater_net]]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    [$head findITerm A] connect $net
    $repeater setLocation [expr {round($tx + $f * ($x - $tx))}] [expr {round($ty + $f * ($y - $ty))}]
    $repeater setPlacementStatus PLACED
    set head $repeater
  }
  return $head
}

set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macros {}
foreach entry $::tmu_macro_clocks {
  lassign $entry inst_name pin_name
  dict lappend macros $inst_name $pin_name
}
update_clock_timing
set leaves {}
foreach net [ungated_tree $root] {
  set driver [net_driver $net]
  if { $driver eq "NULL" } { continue }
  foreach iterm [$net getITerms] {
    if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      lappend leaves [list [[[$driver getInst] findITerm A] getNet] {*}[lrange [$driver getAvgXY] 1 2]]
      break
    }
  }
}
set taps {}
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  set buffer [odb::dbInst_create $block $tap_master [$block makeNewInstName NULL clock_tap]]
  set tap_net [odb::dbNet_create $block [$block makeNewNetName NULL clock_tap_net]]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  foreach pin $pins {
    [$inst findITerm $pin] connect $tap_net
  }
  lassign [lrange [[$inst findITerm [lindex $pins 0]] getAvgXY] 1 2] pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED

  if { [regexp {g_bank\\\[(\d)\\\]} $inst_name -> bank] } {
    set key [$block findInst "g_bank\\\[$bank\\\].u_bank.u_key.u_macro"]
    set link [$block findInst "g_bank\\\[$bank\\\].u_bank.u_link.u_macro"]
    set west [[$key getBBox] xMax]
    set east [[$link getBBox] xMin]
    set registers {}
    foreach flop [$block getInsts] {
      if { ![string match SDFH* [[$flop getMaster] getName]] } { continue }
      set box [$flop getBBox]
      if { [$box xMin] >= $west && [$box xMax] <= $east && [$box yMin] >= [[$key getBBox] yMin] } {
        lappend registers "[$flop getName]/CLK"
      }
    }
    if { [llength $registers] == 0 } {
      error "Clock tree: no registers in the channel of bank $bank"
    }

    # The access gate or clone that clocks most of the channel's registers
    set chain ""
    set chain_gate ""
    set most 0
    foreach entry $gate_sinks {
      lassign $entry gate sinks
      if { ![string match "*g_bank?$bank?.u_bank.u_access_gate*" [string map {\\ {}} [$gate getName]]] } { continue }
      set inside 0
      foreach sink $sinks {
        if { $sink in $registers } { incr inside }
      }
      if { $inside > $most } {
        set most $inside
        set chain [dict get $chains [$gate getName]]
        set chain_gate $gate
      }
    }
    if { $chain eq "" } {
      error "Clock tree: no access gate found for bank $bank"
    }
    set early $early_target
  } else {
    set registers [input_registers $inst]
    if { [llength $registers] == 0 } {
      error "Clock tree: no registers drive the inputs of $inst_name"
    }
    set nearest ""
    foreach leaf $leaves {
      lassign $leaf net x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if { $nearest eq "" || $distance < [lindex $nearest 1] } {
        set nearest [list $net $distance]
      }
    }
    set chain [list [lindex $nearest 0]]
    set early 0.0
  }
  # Reach the tap from its registers through repeaters
  # The bank macros' clock pins lie on their north edge, up to 55 um from
  # the channel registers, and a single wire that long exceeded the clock
  # slew limit in route-4.
  set rxs {}
  set rys {}
  foreach register $registers {
    set box [[$block findInst [string range $register 0 end-4]] getBBox]
    lappend rxs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend rys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  # A bank tap's repeaters start at its gate's delay chain, others at their registers
  if { $early != 0.0 } {
    lassign [lrange [[$chain_gate findITerm CLK] getAvgXY] 1 2] fx fy
  } else {
    set fx [mean $rxs]
    set fy [mean $rys]
  }
  set head [tap_feed $buffer $fx $fy $split_span]
  [$head findITerm A] connect [lindex $chain 0]
  lappend taps [list $inst_name [lindex $pins 0] $buffer $registers $early $chain $head]
}
global_connect
detailed_placement

# Move each other macro's tap to the free tree net that clocks it with the registers that drive it
# The east end of the free tree is up to 100 ps later than its middle, so the
# nearest leaf clocked the window regfiles that much after the registers that
# write them, and their inputs missed hold by as much. Nets within 40 um of the
# macro are candidates, since a longer wire to the tap exceeds the clock slew
# limit, and the choice is measured again once, because the wire to the chosen
# net adds to the tap's delay.
set tree_nets [ungated_tree $root]
for { set pass 1 } { $pass <= 2 } { incr pass } {
  update_clock_timing
  foreach entry $taps {
    lassign $entry inst_name pin buffer registers early chain head
    if { $early != 0.0 } { continue }
    set input [$head findITerm A]
    set delay [expr {[clock_arrival "[$buffer getName]/Y" max] - [net_arrival [$input getNet]]}]
    set target [expr {[pins_arrival $registers] - $delay}]
    lassign [lrange [$input getAvgXY] 1 2] tap_x tap_y
    set best [$input getNet]
    foreach net $tree_nets {
      set driver [net_driver $net]
      if { $driver eq "NULL" } { continue }
      lassign [lrange [$driver getAvgXY] 1 2] x y
      if { abs($x - $tap_x) + abs($y - $tap_y) > 40 * $dbu } { continue }
      if { abs([net_arrival $net] - $target) < abs([net_arrival $best] - $target) } {
        set best $net
      }
    }
    if { $best ne [$input getNet] } {
      $input disconnect
      $input connect $best
    }
  }
}

# Move each bank tap along its chain to the net nearest its target
update_clock_timing
foreach entry $taps {
  lassign $entry inst_name pin buffer registers early chain head
  if { $early == 0.0 } { continue }
  set input [$head findITerm A]
  set delay [expr {[clock_arrival "[$buffer getName]/Y" max] - [net_arrival [$input getNet]]}]
  set target [expr {[pins_arrival $registers] - $early - $delay}]
  set best [lindex $chain 0]
  foreach net $chain {
    if { abs([net_arrival $net] - $target) < abs([net_arrival $best] - $target) } {
      set best $net
    }
  }
  if { $best ne [$input getNet] } {
    $input disconnect
    $input connect $best
  }
}
update_clock_timing

# Report each macro's clock against its registers
set table [open $report_dir/clock_taps.txt w]
puts $table [format "%-44s %-20s %9s %9s %9s %9s" macro tap "SS ps" "SS early" "FF ps" "FF early"]
foreach entry $taps {
  lassign $entry inst_name pin buffer registers early chain head
  set late [clock_arrival "$inst_name/$pin" max]
  set soon [clock_arrival "$inst_name/$pin" min]
  puts $table [format "%-44s %-20s %9.1f %9.1f %9.1f %9.1f" [string map {\\ {}} $inst_name] [[[$buffer findITerm A] getNet] getName] \
    $late [expr {[pins_arrival $registers] - $late}] \
    $soon [expr {[mean [lmap register $registers { clock_arrival $register min }]] - $soon}]]
}
close $table
puts "Clock tree: macro clock taps, SS late and FF early arrivals against their registers"
set table [open $report_dir/clock_taps.txt]
puts [read $table]
close $table
report_clock_skew -digits 1

# Take the tree builder's non-default rule off every clock net
# The builder gives part of its nets a rule of its own (CTS_NDR_n) that
# doubles the spacing on every layer. In route-8, 17 of the router's 45
# markers named one of 11 such nets, the outputs of clock gate clones in the
# crowded south band, and 480 of the 3,912 clock nets carried one. A trial
# through global routing with the rule taken off all of them left the tree
# unchanged and gave overflow 0, +50.0 ps setup at SS and +4.0 ps hold at FF,
# against +41.8 and -0.3 ps with the rule. Sign-off's routing check holds
# these nets to the LEF's spacing only, and the flow has no crosstalk
# analysis that the wider spacing would serve.
set ndr_count 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_count
  }
}
puts "Clock tree: non-default rule taken off $ndr_count nets"
