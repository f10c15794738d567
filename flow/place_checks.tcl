# Placed design checks and timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TMU_CHECK_ODB) 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report_dir $::env(TMU_REPORT_DIR)
set failures {}

# Capture what a command prints
proc captured { args } {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $args } message]
  set text [sta::redirect_string_end]
  if { $status } {
    append text "\n$message"
  }
  return [list $status [string trim $text]]
}

# Constraints cover every endpoint
lassign [captured check_setup -verbose] status text
if { $status || $text ne "" } {
  puts $text
  lappend failures "check_setup reports unconstrained or unclocked paths"
} else {
  puts "Checks: check_setup clean"
}

# Placement is legal, macros included
lassign [captured check_placement -verbose] status text
if { $status } {
  puts $text
  lappend failures "check_placement fails"
} else {
  puts "Checks: check_placement clean"
}

# Every supply shape and cell reaches the grid
foreach net {VDD VSS} {
  lassign [captured check_power_grid -net $net] status text
  if { $status } {
    puts [join [lrange [split $text "\n"] 0 20] "\n"]
    lappend failures "check_power_grid fails on $net"
  } else {
    puts "Checks: check_power_grid clean on $net"
  }
}

# Timing at SS with derates and uncertainty, clocks still ideal
set scene slow
proc worst_path { delay scenes } {
  set paths [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "Timing: no $delay path found"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
set wns [worst_path max $scene]
set hold [worst_path min {slow fast}]
lassign [captured report_tns -max -digits 1] status text
if { $status || ![regexp {(-?[0-9.]+)\s*$} $text -> tns] } {
  error "Timing: report_tns gave no figure"
}
set target -55.0
puts [format "Timing: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps over SS and FF (ideal clocks)" \
  $scene $wns $tns $hold]
if { $wns < $target } {
  puts [format "Timing: MISS, setup WNS %.1f ps is below the placement target of %.1f ps" $wns $target]
} else {
  puts [format "Timing: setup WNS meets the placement target of %.1f ps" $target]
}

# Name the unit of a pin: a port group or the first level of the hierarchy
proc unit_of { pin } {
  set name [get_full_name $pin]
  if { [sta::Pin_is_top_level_port $pin] } {
    regexp {^([a-z]+)_} $name -> name
    return "port:$name"
  }
  set name [string map {\\ {}} $name]
  if { [regexp {^([^./]+)[./]} $name -> top] } {
    return $top
  }
  return "top"
}

# Worst setup path between each pair of units
set paths [find_timing_paths -path_delay max -scenes $scene \
  -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
set worst {}
set count {}
foreach path $paths {
  set start [[[$path path] start_path] pin]
  set key "[unit_of $start] -> [unit_of [$path pin]]"
  set slack [sta::time_sta_ui [$path slack]]
  dict incr count $key
  if { ![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0] } {
    dict set worst $key [list $slack $path]
  }
}
set table [open $report_dir/place_timing.rpt w]
puts $table [format "Setup at %s after placement: WNS %.1f ps, TNS %.1f ps, target %.1f ps" $scene $wns $tns $target]
puts $table [format "%-44s %10s %10s" "from -> to" "worst ps" "failing"]
set ranked [lsort -real -index 1 [lmap key [dict keys $worst] { list $key [lindex [dict get $worst $key] 0] }]]
foreach entry $ranked {
  lassign $entry key slack
  puts $table [format "%-44s %10.1f %10d" $key $slack [dict get $count $key]]
}
close $table
puts "Timing: failing endpoints by unit pair, worst first (all in $report_dir/place_timing.rpt)"
set table [open $report_dir/place_timing.rpt]
puts [join [lrange [split [read $table] "\n"] 0 21] "\n"]
close $table

# Report the worst path from each of the twelve worst start units in full
set detail [open $report_dir/place_paths.rpt w]
close $detail
set reported {}
foreach entry $ranked {
  set key [lindex $entry 0]
  set from [lindex [split $key " "] 0]
  if { $from in $reported || [llength $reported] == 12 } { continue }
  lappend reported $from
  sta::redirect_file_append_begin $report_dir/place_paths.rpt
  puts "#### $key"
  sta::report_path_end [lindex [dict get $worst $key] 1]
  sta::redirect_file_end
}

# SLVT share of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_WELLTAP" } { continue }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "Cells: %d standard cells, %d SLVT (%.1f%%, cap 25%%)" $cells $slvt $share]
if { $share > 25.0 } {
  puts "Cells: MISS, the SLVT share is over its cap"
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "Checks: FAIL, $failure"
  }
  error "Placed design checks failed"
}
puts "Checks: placed design passes"
