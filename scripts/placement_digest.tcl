# Placement digest

set odb_file $::env(TMU_ODB)
set dump_file $::env(TMU_DUMP)
if { ![file exists $odb_file] } {
  error "Placement digest: no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]

# Write every instance with its master, place and orientation
set out [open $dump_file w]
set names {}
foreach inst [$block getInsts] {
  lappend names [list [$inst getName] $inst]
}
foreach pair [lsort -index 0 $names] {
  set inst [lindex $pair 1]
  puts $out "inst [lindex $pair 0] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# Write every net with its pins
set nets {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lappend nets "net [$net getName] [lsort $pins]"
}
puts $out [join [lsort $nets] \n]
close $out
puts "Placement digest: [llength $names] instances, [llength $nets] nets of [file tail $odb_file]"
