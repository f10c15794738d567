# Router marker repair stage
# Reads the routed database and the detailed route's marker report, routes
# the nets at and around each marker again (flow/eco_clean.tcl), repairs
# antennas, refills the rows and writes the database that the final stage
# reads. With no markers the database passes through unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_clean_input.odb 5_clean_input.sdc
source [file join [file dirname [file normalize [info script]]] eco_clean.tcl]
set report_dir $::env(TMU_REPORT_DIR)

set markers [tmu_read_markers $::env(TMU_DRC_REPORT)]
set summary [open $report_dir/clean_summary.txt w]
puts $summary "[llength $markers] router markers in the detailed route's report"
if { [llength $markers] == 0 || $::env(TMU_CLEAN_ROUTE) != 1 } {
  puts $summary [expr {[llength $markers] == 0 ? "nothing routed again" : "repair not run (TMU_CLEAN_ROUTE=0)"}]
  close $summary
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit 0
}

# Nets to route again
# The margin takes in the cells beside each marker, whose pins the router
# must be free to reach another way; most markers lie at pin access on M1 to
# M4 in the crowded south band.
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
set nets [tmu_marker_nets $markers $::env(TMU_CLEAN_MARGIN) 40]

set route_args [list -output_drc $report_dir/clean_drc.rpt \
  -droute_end_iter $::env(TMU_CLEAN_END_ITERATION) -verbose 1]
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set start [clock seconds]
set restarts [tmu_reroute $nets $route_args $log 6]
for { set round 1 } { $round <= 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
if { [check_antennas -report_file $report_dir/clean_antennas.log] } {
  error "Clean: antenna violations remain after three rounds of repair"
}
if { ![design_is_routed] } {
  error "Clean: nets remain without routing"
}
set violations [detailed_route_num_drvs]
puts "Clean: [llength $nets] nets routed again with $restarts restarts in [expr {[clock seconds] - $start}] s;\
 $violations violations left"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts $summary "[llength $nets] nets routed again, $restarts restarts on DRT-1231"
puts $summary "$violations router violations left"
close $summary
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
