# Timing repair after the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 3_place.sdc
set report_dir $::env(TMU_REPORT_DIR)

# Read the constraints again, with port budgets from the built tree
set ::clock_tree_built 1
source $::env(TMU_FUNC_SDC)
set_propagated_clock [all_clocks]

# Leave scan_en out of setup repair at the functional clock
# The flow keeps scan_en free for hold repair of the shift paths. It switches
# only in scan shift, whose 10 ns period sign-off times, so the 1.111 ns setup
# paths into every scan flop and clock gate are not real.
set_false_path -setup -from [get_ports scan_en]

# Regroup the scan chains by clock leaf before hold repair, when asked to
if { $::env(TMU_SCAN_REGROUP) == 1 } {
  source [file join [file dirname [file normalize [info script]]] scan_regroup.tcl]
}

# Or order them with the clock tree (flow/scan_order.tcl)
if { $::env(TMU_SCAN_ORDER) == 1 } {
  if { $::env(TMU_SCAN_REGROUP) == 1 } {
    error "Scan: TMU_SCAN_REGROUP and TMU_SCAN_ORDER exclude each other"
  }
  source [file join [file dirname [file normalize [info script]]] scan_order.tcl]
}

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
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
set file [open $report_dir/cts_summary.txt w]
puts $file $summary
close $file

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
