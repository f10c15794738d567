# Constraint names against the placed design

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Make every object query of the SDC fail when it finds nothing
foreach query {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
  rename ::$query ::sdc_names_$query
  proc ::$query { args } [string map [list QUERY $query] {
    set found [::sdc_names_QUERY {*}$args]
    if { [llength $found] == 0 } {
      error "SDC: QUERY $args matches nothing"
    }
    return $found
  }]
}

puts "SDC: reading $::env(TMU_SDC)"
read_sdc $::env(TMU_SDC)
puts "SDC: every name in [file tail $::env(TMU_SDC)] matches"
