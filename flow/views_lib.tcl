# Timing model at one corner

set corner $::env(TMU_CORNER)
set odb_file $::env(TMU_ODB)
set spef_file $::env(TMU_SPEF)
set sdc_file $::env(TMU_SDC)
set lib_file $::env(TMU_LIB)
foreach name [list $odb_file $spef_file $sdc_file {*}$::env(TMU_LIBERTY)] {
  if { ![file exists $name] } {
    error "Views: no input $name"
  }
}

# Read one corner only
# With both corners loaded, the model of each takes the worst clock-to-output
# of the two, and the fast model would then hide hold at the chip level.
foreach name $::env(TMU_LIBERTY) {
  read_liberty $name
}
read_db $odb_file
read_spef $spef_file

# Read the constraints with the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Write the model
set library_name enamel_tmu_$corner
file delete $lib_file
write_timing_model -library_name $library_name -cell_name enamel_tmu $lib_file

# Check the model's ports and timing arcs
set cell [[sta::find_liberty $library_name] find_liberty_cell enamel_tmu]
set arc_sets [llength [$cell timing_arc_sets]]
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$cell find_liberty_port [$bterm getName]] eq "NULL" } {
    lappend missing [$bterm getName]
  }
}
if { $arc_sets == 0 } {
  error "Views: $lib_file has no timing arcs"
}
if { [llength $missing] > 0 } {
  error "Views: $lib_file misses the ports $missing"
}
puts "Views: [file tail $lib_file] with $arc_sets timing arc sets"
