# Final netlist

set odb_file $::env(TMU_ODB)
set netlist_file $::env(TMU_NETLIST)
if { ![file exists $odb_file] } {
  error "Views: no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]

# Find the physical-only masters
# Fill, decap, tap and end cells carry no signal, so they are left out.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [dict exists $physical $name] } {
    dict incr physical $name
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      set signal 1
    }
  }
  if { !$signal || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
    dict set physical $name 1
  }
}
set logical 0
foreach inst [$block getInsts] {
  if { ![dict exists $physical [[$inst getMaster] getName]] } {
    incr logical
  }
}
if { $logical == 0 } {
  error "Views: [file tail $odb_file] has no logic cells"
}
dict for {name count} $physical {
  puts "Views: leaving out $count $name"
}

# Write the netlist without supply connections
file delete $netlist_file
write_verilog -remove_cells [dict keys $physical] $netlist_file

# Check the written module and its cell count
set file [open $netlist_file]
set text [read $file]
close $file
set written [regexp -all -line {^ [A-Za-z_]\w* \S+ +\(} $text]
if { ![regexp -line {^module enamel_tmu } $text] || $written != $logical } {
  error "Views: $netlist_file has $written of $logical cells of module enamel_tmu"
}
puts "Views: [file tail $netlist_file] with $written cells"
