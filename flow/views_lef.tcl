# Abstract LEF

set odb_file $::env(TMU_ODB)
set lef_file $::env(TMU_LEF)
if { ![file exists $odb_file] } {
  error "Views: no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]

# Refuse a block without pins
set pin_count 0
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    error "Views: port [$bterm getName] has no pin shape"
  }
  incr pin_count
}
if { $pin_count == 0 } {
  error "Views: [file tail $odb_file] has no ports"
}

# Write one obstruction per occupied layer
# Each occupied layer is blocked over the whole outline, because chip routing
# must stay off the block.
file delete $lef_file
write_abstract_lef -bloat_occupied_layers $lef_file

# Check the written pins and obstructions
set file [open $lef_file]
set text [read $file]
close $file
set written [regexp -all -line {^  PIN } $text]
set supplies [regexp -all -line {^    USE (POWER|GROUND) ;} $text]
set blocked [regexp -all -line {^    LAYER M[1-9] ;} $text]
if { $written != $pin_count || $supplies == 0 || $blocked == 0 } {
  error "Views: $lef_file has $written of $pin_count pins, $supplies supply pins, $blocked blocked metal layers"
}
puts "Views: [file tail $lef_file] with $written pins ($supplies supply) and $blocked blocked metal layers"
