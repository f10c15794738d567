# Hold repair with every scan input left out: the functional floor of hold cells
#
# Run in the flow's own session on the clock tree stage's database before
# repair (4_1_cts.odb), as flow/cts_repair.tcl runs (make hold_floor). It
# repeats the stage's repair of slew, setup and hold at SS and FF with the SI
# pin of every scan flop taken out of hold, and counts the hold cells that the
# repair then inserts: the hold cells that no order of the scan chains can
# save. Nothing is written back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 3_place.sdc
set ::clock_tree_built 1
source $::env(TMU_FUNC_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
set scan_inputs [get_pins -hierarchical */SI]
if { [llength $scan_inputs] == 0 } {
  error "Hold floor: no scan input found"
}
set before 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match hold* [$inst getName]] } { incr before }
}
if { $before != 0 } {
  error "Hold floor: 4_1_cts.odb already holds $before hold cells"
}
set_false_path -hold -to $scan_inputs
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match hold* [$inst getName]] } { incr count }
}
set file [open $::env(TMU_REPORT_DIR)/hold_floor.txt w]
set line "Hold floor: $count hold cells with the [llength $scan_inputs] scan inputs left out of hold"
puts $file $line
close $file
puts $line
