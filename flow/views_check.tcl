# Hand-off view check

set odb_file $::env(TMU_ODB)
set lef_file $::env(TMU_LEF)
set model_files $::env(TMU_MODELS)
foreach name [list $odb_file $lef_file {*}$model_files] {
  if { ![file exists $name] } {
    puts "Views check: FAIL, no file $name"
    exit 1
  }
}
set failed 0

# Print one problem and count it
proc problem { text } {
  global failed
  puts "Views check: $text"
  incr failed
}

# Layers and outline of a list of boxes, in microns from an origin
proc shapes { boxes x0 y0 } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [expr {[$box xMin] - $x0}] [expr {[$box xMax] - $x0}]
    lappend ys [expr {[$box yMin] - $y0}] [expr {[$box yMax] - $y0}]
  }
  set outline [lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] { format %.3f [expr {double($value) / $dbu}] }]
  return [list $layers $outline]
}

# Collect the ports of the database
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set ports {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if { [llength $boxes] == 0 } {
    problem "[$bterm getName] has no pin shape in the database"
    continue
  }
  dict set ports [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] \
    {*}[shapes $boxes [$die xMin] [$die yMin]]]
}
puts "Views check: [dict size $ports] ports in [file tail $odb_file]"

# Compare the abstract with the database, pin by pin
set lef_tail [file tail $lef_file]
read_lef -library $lef_file
set master [[ord::get_db] findMaster enamel_tmu]
if { $master eq "NULL" } {
  puts "Views check: FAIL, no macro enamel_tmu in $lef_tail"
  exit 1
}
if { [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] } {
  problem "$lef_tail is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
}
if { [llength [$master getObstructions]] == 0 } {
  problem "$lef_tail has no obstructions"
}
dict for {name port} $ports {
  lassign $port type direction layers outline
  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" } {
    problem "missing $name from $lef_tail"
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if { [llength $boxes] == 0 } {
    problem "missing $name shapes from $lef_tail"
    continue
  }
  lassign [shapes $boxes 0 0] lef_layers lef_outline
  if { $lef_layers ne $layers || $lef_outline ne $outline } {
    problem "$name is on $layers at $outline in the database, on $lef_layers at $lef_outline in $lef_tail"
  }
  if { [$mterm getSigType] ne $type || ($type ni {POWER GROUND} && [$mterm getIoType] ne $direction) } {
    problem "$name is $type $direction in the database, [$mterm getSigType] [$mterm getIoType] in $lef_tail"
  }
}
foreach mterm [$master getMTerms] {
  if { ![dict exists $ports [$mterm getName]] } {
    problem "[$mterm getName] of $lef_tail is no port of the database"
  }
}
puts "Views check: $lef_tail read, [llength [$master getMTerms]] pins"

# Compare each model with the database, port by port
# Every output must have a clock-to-output arc. No port may reach another
# through the block without a register, so a combinational arc is a problem.
foreach model_file $model_files {
  set model_tail [file tail $model_file]
  set library_name [file rootname $model_tail]
  read_liberty $model_file
  set library [sta::find_liberty $library_name]
  if { $library eq "NULL" || [$library find_liberty_cell enamel_tmu] eq "NULL" } {
    problem "missing library $library_name or its cell enamel_tmu from $model_tail"
    continue
  }
  set cell [$library find_liberty_cell enamel_tmu]
  set roles {}
  set clocked {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    dict incr roles $role
    dict lappend clocked $role [[$arc_set to] name]
  }
  foreach role {{max clock tree path} {Reg Clk to Q} setup hold combinational} {
    if { ![dict exists $roles $role] } {
      dict set roles $role 0
      dict set clocked $role {}
    }
  }
  if { [dict get $roles combinational] > 0 } {
    problem "$model_tail has [dict get $roles combinational] combinational arcs"
  }
  if { [dict get $roles {max clock tree path}] == 0 } {
    problem "$model_tail has no clock insertion delay on clk"
  }
  set unclocked {}
  dict for {name port} $ports {
    lassign $port type direction
    if { $type in {POWER GROUND} } {
      continue
    }
    set liberty_port [$cell find_liberty_port $name]
    if { $liberty_port eq "NULL" } {
      problem "missing $name from $model_tail"
      continue
    }
    set model_direction [string toupper [sta::liberty_port_direction $liberty_port]]
    if { $model_direction ne $direction } {
      problem "$name is $direction in the database, $model_direction in $model_tail"
    }
    if { $direction eq "OUTPUT" && $name ni [dict get $clocked {Reg Clk to Q}] } {
      problem "$name has no clock-to-output arc in $model_tail"
    }
    if { $direction eq "INPUT" && $name ne "clk" && $name ni [dict get $clocked setup] } {
      lappend unclocked $name
    }
  }
  puts [format "Views check: %s read, %d clock-to-output, %d setup, %d hold arcs" $model_tail \
    [dict get $roles {Reg Clk to Q}] [dict get $roles setup] [dict get $roles hold]]
  if { [llength $unclocked] > 0 } {
    puts "Views check: [llength $unclocked] inputs reach no register in $model_tail: $unclocked"
  }
}

if { $failed > 0 } {
  puts "Views check: FAIL, $failed [expr {$failed == 1 ? "problem" : "problems"}]"
  exit 1
}
puts "Views check: PASS, [dict size $ports] ports in $lef_tail and [llength $model_files] models"
