# Pin shapes of the signed database

set odb_file $::env(TMU_ODB)
set dump_file $::env(TMU_PIN_DUMP)
if { ![file exists $odb_file] } {
  error "Views: no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]

# Write the die, then one line per pin shape, in database units and tab-separated
set dump [open $dump_file.new w]
puts $dump [join [list die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]] "\t"]
set port_count 0
set shape_count 0
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if { [llength $boxes] == 0 } {
    close $dump
    error "Views: port [$bterm getName] has no pin shape"
  }
  foreach box $boxes {
    puts $dump [join [list pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] [[$box getTechLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
    incr shape_count
  }
  incr port_count
}
close $dump
if { $port_count == 0 } {
  error "Views: [file tail $odb_file] has no ports"
}
file rename -force $dump_file.new $dump_file
puts "Views: $port_count ports, $shape_count pin shapes of [file tail $odb_file] in [file tail $dump_file]"
