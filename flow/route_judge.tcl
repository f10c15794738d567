# Global routing judgement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Read the last congestion table of the global routing log
set log [open $::env(LOG_DIR)/5_1_grt.log]
set overflow ""
foreach line [split [read $log] "\n"] {
  if { [regexp {^Total\s+.*\s(\d+)\s*$} $line -> total] } {
    set overflow $total
  }
}
close $log
if { $overflow eq "" } {
  error "Global routing: no congestion table in 5_1_grt.log"
}

# Worst slack at each corner
proc worst_slack_ps { delay scene } {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "Global routing: no $delay path at $scene"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
set setup [worst_slack_ps max slow]
set hold_slow [worst_slack_ps min slow]
set hold_fast [worst_slack_ps min fast]
puts [format "Global routing: overflow %d, setup WNS %.1f ps at SS, hold WNS %.1f ps at SS and %.1f ps at FF" \
  $overflow $setup $hold_slow $hold_fast]
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -digits 1

# Stop before detailed routing on overflow or a setup miss beyond the limit
set failures {}
if { $overflow > 0 } {
  lappend failures "overflow of $overflow"
}
if { $setup < $::env(TMU_GRT_SETUP_PS) } {
  lappend failures [format "setup WNS %.1f ps below %s ps" $setup $::env(TMU_GRT_SETUP_PS)]
}
if { [llength $failures] > 0 } {
  error "Global routing: not ready for detailed routing, [join $failures {, }]"
}
puts "Global routing: ready for detailed routing"
