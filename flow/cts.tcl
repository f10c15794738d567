# Macro clock taps and repair after the clock tree

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set early_target $::env(TMU_MACRO_EARLY_PS)
set early_tolerance 15.0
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

# Collect the ungated part of the tree, from the clock port through buffers
set root [[$block findBTerm clk] getNet]
set tree_nets [list $root]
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
      lappend tree_nets $output
      lappend pending $output
    }
  }
}
puts "Clock tree: [llength $tree_nets] ungated tree nets"

# Leaf nets of that part, which clock registers directly
set leaves {}
foreach net $tree_nets {
  set driver [net_driver $net]
  if { $driver eq "NULL" } { continue }
  foreach iterm [$net getITerms] {
    if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      lappend leaves [list $net {*}[lrange [$driver getAvgXY] 1 2]]
      break
    }
  }
}

# Hang the bin tables and the window regfiles on the nearest leaf
# These macros are clocked with the registers around them.
set taps {}
foreach entry $::tmu_macro_clocks {
  lassign $entry inst_name pin_name
  if { [string match *u_bank.* $inst_name] } { continue }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $net $distance]
    }
  }
  $iterm connect [lindex $best 0]
  puts [format "Clock tree: %s/%s on leaf %s, %.1f um from its driver" $inst_name $pin_name \
    [[lindex $best 0] getName] [expr {[lindex $best 1] / double($dbu)}]]
}

# Tap each bank's macros ahead of its channel registers
# A buffer in the channel drives both macro clock pins of the bank. Its input
# goes on the ungated tree net within reach whose arrival, plus the buffer's
# own delay, puts the macros TMU_MACRO_EARLY_PS ahead of the registers.
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tap_reach [expr {100 * $dbu}]
set tap_delay 25.0
set banks {}
for { set bank 0 } { $bank < 8 } { incr bank } {
  set key [$block findInst "g_bank\\\[$bank\\\].u_bank.u_key.u_macro"]
  set link [$block findInst "g_bank\\\[$bank\\\].u_bank.u_link.u_macro"]
  if { $key eq "NULL" || $link eq "NULL" } {
    error "Clock tree: bank $bank is missing a macro"
  }

  # Registers in the channel between the two macros
  set west [[$key getBBox] xMax]
  set east [[$link getBBox] xMin]
  set registers {}
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
    set box [$inst getBBox]
    if { [$box xMin] >= $west && [$box xMax] <= $east && [$box yMin] >= [[$key getBBox] yMin] } {
      lappend registers "[$inst getName]/CLK"
    }
  }
  if { [llength $registers] == 0 } {
    error "Clock tree: no registers in the channel of bank $bank"
  }

  # Tree nets whose driver lies within reach of the macro clock pins
  lassign [lrange [[$key findITerm clk] getAvgXY] 1 2] pin_x pin_y
  set candidates {}
  foreach net $tree_nets {
    set driver [net_driver $net]
    if { $driver eq "NULL" } { continue }
    lassign [lrange [$driver getAvgXY] 1 2] x y
    if { abs($x - $pin_x) + abs($y - $pin_y) <= $tap_reach } {
      lappend candidates [list $net "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    }
  }
  if { [llength $candidates] == 0 } {
    error "Clock tree: no tree net within reach of bank $bank"
  }

  set buffer [odb::dbInst_create $block $tap_master "clock_tap_bank_$bank"]
  set tap_net [odb::dbNet_create $block "clock_tap_bank_$bank"]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  [$key findITerm clk] connect $tap_net
  [$link findITerm clk] connect $tap_net
  [$buffer findITerm A] connect [lindex $candidates 0 0]
  $buffer setLocation [expr {($west + $east) / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend banks [list $bank $buffer $candidates $registers $tap_delay]
}
global_connect
detailed_placement

# Pick each tap, then pick again with the buffer delay that was measured
for { set pass 0 } { $pass < 3 } { incr pass } {
  update_clock_timing
  set moved 0
  set updated {}
  foreach entry $banks {
    lassign $entry bank buffer candidates registers delay
    set target [expr {[mean [lmap pin $registers { clock_arrival $pin max }]] - $early_target}]
    set input [$buffer findITerm A]
    if { $pass > 0 } {
      set current [lsearch -inline -index 0 $candidates [$input getNet]]
      set delay [expr {[clock_arrival "g_bank\\\[$bank\\\].u_bank.u_key.u_macro/clk" max] \
        - [clock_arrival [lindex $current 1] max]}]
    }
    set best ""
    foreach candidate $candidates {
      set miss [expr {abs([clock_arrival [lindex $candidate 1] max] + $delay - $target)}]
      if { $best eq "" || $miss < [lindex $best 1] } {
        set best [list [lindex $candidate 0] $miss]
      }
    }
    if { [lindex $best 0] ne [$input getNet] } {
      $input disconnect
      $input connect [lindex $best 0]
      incr moved
    }
    lappend updated [list $bank $buffer $candidates $registers $delay]
  }
  set banks $updated
  puts "Clock tree: tap pass $pass moved $moved bank taps"
  if { $moved == 0 } { break }
}
update_clock_timing

# Report each macro's clock against its neighbouring registers
set table [open $report_dir/clock_taps.txt w]
puts $table [format "%-40s %-28s %9s %9s %9s %9s" macro tap "SS ps" "SS early" "FF ps" "FF early"]
foreach entry $banks {
  lassign $entry bank buffer candidates registers
  set register_max [mean [lmap pin $registers { clock_arrival $pin max }]]
  set register_min [mean [lmap pin $registers { clock_arrival $pin min }]]
  foreach part {key link} {
    set pin "g_bank\\\[$bank\\\].u_bank.u_$part.u_macro/clk"
    set late [clock_arrival $pin max]
    set early [clock_arrival $pin min]
    puts $table [format "%-40s %-28s %9.1f %9.1f %9.1f %9.1f" "bank $bank $part" \
      [[[$buffer findITerm A] getNet] getName] $late [expr {$register_max - $late}] \
      $early [expr {$register_min - $early}]]
  }
}
close $table
puts "Clock tree: macro clock taps (SS late and FF early arrivals, offset to the channel registers)"
set table [open $report_dir/clock_taps.txt]
puts [read $table]
close $table

# Read the constraints again, with port budgets from the built tree
# SDC_FILE is no longer set at this stage, so the flow passes the path itself.
source $::env(TMU_FUNC_SDC)
set_propagated_clock [all_clocks]

# Leave scan_en out of setup repair at the functional clock
# The flow keeps scan_en free for hold repair of the shift paths. It switches
# only in scan shift, whose 10 ns period sign-off times, so the 1.111 ns setup
# paths into every scan flop and clock gate are not real.
set_false_path -setup -from [get_ports scan_en]

# Repair slew, setup and hold at SS and FF, then legalize
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree
proc worst_slack_ps { delay scene } {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "Clock tree: no $delay path at $scene"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
set summary [format "Clock tree: setup WNS %.1f ps at SS, hold WNS %.1f ps at SS and %.1f ps at FF" \
  [worst_slack_ps max slow] [worst_slack_ps min slow] [worst_slack_ps min fast]]
puts $summary
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
set file [open $report_dir/cts_summary.txt w]
puts $file $summary
close $file
