# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_input.odb 6_eco_input.sdc
set block [ord::get_db_block]
set report_dir $::env(TMU_REPORT_DIR)

# Read the constraints with port budgets from the built tree
set ::clock_tree_built 1
source $::env(TMU_FUNC_SDC)
set_propagated_clock [all_clocks]

# Leave scan_en out of setup repair at the functional clock
# The flow keeps scan_en free for hold repair of the shift paths. It switches
# only in scan shift, whose 10 ns period sign-off times, so the 1.111 ns setup
# paths into every scan flop and clock gate are not real.
set_false_path -setup -from [get_ports scan_en]

# Read the final stage's extraction at both corners
# Extraction in this session would rewrite every routed wire as one ordered
# path, which the detailed router reads back wrongly, so the ECO takes the
# SPEF that the final stage wrote from the same database.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_input.spef
}

# Report slack at each corner
proc worst_slack_ps { delay scene } {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "ECO: no $delay path at $scene"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
proc report_slack { stage } {
  set line [format "ECO: %s, setup WNS %.1f ps at SS, hold WNS %.1f ps at SS and %.1f ps at FF" $stage \
    [worst_slack_ps max slow] [worst_slack_ps min slow] [worst_slack_ps min fast]]
  puts $line
  return $line
}
set before [report_slack "routed database"]
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# Record every instance with its master and place
proc instance_states { } {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# First repair in place: threshold-voltage swaps that keep every wire
# The margin of 10 ps covers the difference between this session's timing
# and sign-off's, which read -28.3 ps alike on route-6's database.
source [file join [file dirname [info script]] eco_vt.tcl]
set tmu_vt_original [dict create]
set tmu_vt_frozen [dict create]
for { set round 1 } { $round <= 3 } { incr round } {
  tmu_vt_setup 10 20 2
  if { [tmu_vt_hold_undo] == 0 } { break }
}
tmu_vt_slew $report_dir/eco_slew.txt 3
set swapped [dict size $tmu_vt_original]
set vt_line [report_slack "after $swapped threshold-voltage swaps"]
set slew_pins [llength [tmu_slew_violators $report_dir/eco_slew.txt]]
puts "ECO: $slew_pins pins over the slew limit at SS"
set met [expr {[worst_slack_ps max slow] >= 0 && [worst_slack_ps min slow] >= 0 \
  && [worst_slack_ps min fast] >= 0 && $slew_pins == 0}]

# Timing as the swaps left it, ahead of any change to the wires
set timing_met [expr {[worst_slack_ps max slow] >= 0 && [worst_slack_ps min slow] >= 0 \
  && [worst_slack_ps min fast] >= 0}]

# Markers that the detailed route left
# The routed repair also takes the wires off the nets at and around each
# marker that the flow's detailed route left (flow/eco_clean.tcl), and routes
# them again with the changed nets. order-1's route left one short, between a
# signal net and VSS on M4, which the router's last 8 passes did not clear.
source [file join [file dirname [info script]] eco_clean.tcl]
set markers [tmu_read_markers $::env(TMU_DRC_REPORT)]
puts "ECO: [llength $markers] markers left by the detailed route"
set met [expr {$met && [llength $markers] == 0}]

# Clock tree slew
# The specification limits clock slew at TT to 60 ps, and make clock_slew
# holds every pin of the tree to it on the extracted final layout. This
# session has SS and FF loaded, where SS reads 12 to 15% above TT (release
# 1.0: 62.3 ps at SS for 54.2 at TT; order-1: 71.2 for 63.4, on the same
# pin). A tree net whose worst pin reads over TMU_ECO_CLOCK_SLEW_PS at SS gets
# the smallest stronger buffer of the same threshold voltage that brings it
# under, or the strongest one, and is routed again with the changed cells.
# order-1's route gave the 36 um net from clock_balance16594 to
# clock_split15703 22% more resistance than release 1.0's, and a BUFx16f
# driving it read 57.7 ps at TT on the same wires, against 63.4 (a BUFx12
# 59.9).
set clock_slew_limit $::env(TMU_ECO_CLOCK_SLEW_PS)
set clock_sizes {BUFx4 BUFx8 BUFx12 BUFx16f}
proc tmu_clock_tree_nets { } {
  set block [ord::get_db_block]
  set nets {}
  set pending [list [[$block findBTerm clk] getNet]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } { continue }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] } { continue }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}
proc tmu_net_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if { $slew eq "" } {
      error "ECO: no slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}
set clock_targets {}
foreach net [tmu_clock_tree_nets] {
  set slew [tmu_net_slew $net]
  if { $slew <= $clock_slew_limit } { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
  }
  # Nets that a clock gate or the port drives are left to make clock_slew:
  # a gate's output reads much further above TT at SS (order-1:
  # gated_leaf16512/A 68.0 ps at SS, under 55 at TT)
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } { continue }
  if { ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> size vt] } {
    error "ECO: clock net [$net getName] reads $slew ps at SS, and its driver [[$driver getMaster] getName] is no buffer of the list"
  }
  if { $size eq [lindex $clock_sizes end] } {
    error "ECO: clock net [$net getName] reads $slew ps at SS, and its driver [$driver getName] is already a $size"
  }
  lappend clock_targets [list $net $driver $slew [lindex $clock_sizes end]_ASAP7_75t_$vt]
}
puts "ECO: [llength $clock_targets] clock tree nets over $clock_slew_limit ps at SS"
set met [expr {$met && [llength $clock_targets] == 0}]

# The repair that adds cells and routes again runs with TMU_ECO_ROUTE=1
# Without it, the ECO ends with the swaps and leaves what they could not
# repair to sign-off, which lists it.
if { $met || ![info exists ::env(TMU_ECO_ROUTE)] || $::env(TMU_ECO_ROUTE) != 1 } {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  report_tns -digits 1
  report_checks -path_delay max -digits 1
  report_checks -path_delay min -digits 1
  set file [open $report_dir/eco_summary.txt w]
  puts $file $before
  puts $file $vt_line
  puts $file "$swapped cells swapped to a twin of another threshold voltage, no wire changed"
  puts $file "$slew_pins pins over the slew limit at SS"
  puts $file [expr {$met ? "setup, hold and slew met without routing" : "not met; the routed repair was not run"}]
  close $file
  puts "ECO: [expr {$met ? {met} : {not met}}] by $swapped swaps, no routing"
  exit 0
}

# Repair slew, and timing where the swaps left it failing
# The routing layers and their adjustments are those of global routing.
# Slew is repaired by splitting the far loads off each net over the limit
# (flow/eco_slew.tcl): a load stays on its net up to 75% of the limit, and
# the rest move to a BUFx6f, whose input takes half of a BUFx5's load. The
# stock repair_design is not used here: it changed every net that its
# estimate put over a limit, 161 cells on route-6's database.
source [file join [file dirname [info script]] eco_slew.tcl]
remove_fillers
set start [instance_states]
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set clock_resized {}
foreach target $clock_targets {
  lassign $target net driver slew master
  set from [[$driver getMaster] getName]
  replace_cell [$driver getName] $master
  lappend clock_resized [$driver getName]
  puts [format "Clock ECO: %s read %.1f ps at SS; its driver %s went from %s to %s, %.1f ps on the same wires" \
    [$net getName] $slew [$driver getName] $from $master [tmu_net_slew $net]]
}
set split_buffers {}
if { $slew_pins > 0 } {
  set split_buffers [tmu_slew_split $report_dir/eco_slew_split.txt 0.75 BUFx6f_ASAP7_75t_L]
}
if { !$timing_met } {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# Hold after the clock resize
# A stronger clock driver brings its registers' clock earlier. On order-1 the
# BUFx16f on clock_balance16594 took the FF hold of u_cmd_in.head[111] from
# +4.8 to +3.8 ps after routing. Where a clock driver was resized and hold at
# SS or FF reads under TMU_ECO_HOLD_PS, the hold repair runs to that margin.
if { [llength $clock_resized] > 0 && $timing_met } {
  set hold_now [expr {min([worst_slack_ps min slow], [worst_slack_ps min fast])}]
  puts [format "ECO: hold WNS %.1f ps after the clock resize, margin %s ps" $hold_now $::env(TMU_ECO_HOLD_PS)]
  if { $hold_now < $::env(TMU_ECO_HOLD_PS) } {
    repair_timing -hold -hold_margin $::env(TMU_ECO_HOLD_PS)
  }
}

# Legalize only the new and resized cells
# Every cell that repair left as it was is locked, so that the detailed
# placer moves none of them and their wires stay. The new and resized cells
# keep one site clear on each side: a cell that abuts a row of routed cells
# changes the access pattern that the detailed router chose for that row,
# and in the first whole ECO on route-4 the router then found no access
# point for a scan enable pin of an unchanged flop (DRT-1231).
set locked {}
set placed {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" } { continue }
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { [dict exists $start $name] && [dict get $start $name] eq $state } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend placed $name
  }
}
set_placement_padding -global -left 0 -right 0
if { [llength $placed] > 0 } {
  set_placement_padding -instances [get_cells $placed] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $locked] cells held in place during legalization"
check_placement -verbose

# Drop the wires of every net that touches a new, resized or moved cell
set changed {}
set rerouted [dict create]
dict for {name state} [instance_states] {
  if { [dict exists $start $name] && [dict get $start $name] eq $state } { continue }
  lappend changed $name
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } { continue }
    dict set rerouted [$net getName] $net
  }
}
if { [llength $markers] > 0 } {
  foreach net [tmu_marker_nets $markers $::env(TMU_CLEAN_MARGIN) 40] {
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] cells added or changed, [dict size $rerouted] nets to route again,\
 those of [llength $markers] router markers among them"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Route the changed nets, repair antennas on them, and refill the rows
# The router stops after as many iterations as the flow's detailed route, and
# what it leaves is counted and goes to sign-off's routing check.
set_routing_layers -signal M2-M7

# Clear the standard cells' stored access points
# The router of the flow's detailed route stores its access points in the
# database. Routing that database again, the router stopped twice on
# route-4's database with DRT-1231, no access point for the scan enable pin
# of a flop that the ECO had not touched, at 90% of its first pass. With the
# standard cells' stored access points cleared, it computes pin access for
# every cell afresh. The macros keep theirs: with them cleared as well, the
# router stopped on a macro pin (DRT-1231) at 45% of its first pass. With
# the standard cells' alone cleared, the ECO on route-6's database passed its
# first two passes (3,306 and 1,690 violations after them) and then stopped
# with DRT-1231 on another flop's scan input at 20% of its third pass, so
# this delays the stop but does not remove its cause.
set cleared 0
set last_index 0
foreach inst [$block getInsts] {
  set last_index [expr {max($last_index, [$inst getPinAccessIdx])}]
  if { [[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    if { [llength [$iterm getPrefAccessPoints]] > 0 } {
      $iterm clearPrefAccessPoints
      incr cleared
    }
  }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } { continue }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for { set index 0 } { $index <= $last_index } { incr index } {
          $mpin clearPinAccess $index
        }
      }
    }
  }
}
puts "ECO: stored access points cleared on $cleared standard cell pins"
set route_args [list -output_drc $report_dir/eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
# When the router stops with DRT-1231 on a pin whose net it was not asked
# to route, that net's wires come off as well and the route starts again.
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set route_start [clock seconds]
set restarts [tmu_route_with_retries $route_args $log 8]
puts "ECO: detailed route finished after $restarts restarts on DRT-1231 in [expr {[clock seconds] - $route_start}] s"
for { set round 1 } { $round <= 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
if { [check_antennas -report_file $report_dir/eco_antennas.log] } {
  error "ECO: antenna violations remain after three rounds of repair"
}
if { ![design_is_routed] } {
  error "ECO: nets remain without routing"
}
set violations [detailed_route_num_drvs]
puts "ECO: detailed routing left $violations violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database ahead of extraction, which reorders every wire
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Time the result on freshly extracted wires
# The kit has one set of extraction rules, so both corners take the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set after [report_slack "after the ECO"]
set slew_after [llength [tmu_slew_violators $report_dir/eco_slew_after.txt]]
puts "ECO: $slew_after pins over the slew limit at SS after routing"
report_tns -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
foreach name $split_buffers {
  report_checks -through [get_pins $name/A] -path_delay max -format end -digits 1
}
set file [open $report_dir/eco_summary.txt w]
puts $file $before
puts $file $vt_line
puts $file "$swapped cells swapped to a twin of another threshold voltage"
puts $file "[llength $split_buffers] buffers added to split the far loads of nets over the slew limit"
puts $file $after
puts $file "[llength $changed] cells added or changed, [dict size $rerouted] nets routed again, $restarts restarts on DRT-1231"
puts $file "$violations router violations left"
puts $file "[llength $clock_resized] clock tree drivers resized: $clock_resized"
puts $file "$slew_after pins over the slew limit at SS"
close $file
