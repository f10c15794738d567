# Floorplan and scan target check

# Read the placed database that TMU_ODB names
set root [file dirname [file dirname [file normalize [info script]]]]
if { ![info exists ::env(TMU_ODB)] || ![file exists $::env(TMU_ODB)] } {
  puts "Floorplan check: FAIL, no database (set TMU_ODB to a placed odb)"
  exit 1
}
read_db $::env(TMU_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set failed 0

# Convert database units to microns
proc um { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Print one result and count the failures
proc result { ok item detail } {
  global failed
  if { $ok } {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failed
  }
}

# Read one setting of the flow, and fail if it is not there
proc flow_setting { name } {
  global root
  set file [open $root/flow/floorplan.mk]
  set text [read $file]
  close $file
  if { ![regexp -line "^export $name *= *(.+)\$" $text -> value] } {
    error "Floorplan check: $name is not set in flow/floorplan.mk"
  }
  return [string trim $value]
}

# Read one routing limit of the specification
proc routing_limit { name } {
  global root
  set file [open $root/signoff/enamel_tmu.limits.toml]
  set text [read $file]
  close $file
  if { ![regexp -line "^$name *= *\"(\[^\"\]+)\"" $text -> value] } {
    error "Floorplan check: $name is missing from the limits"
  }
  return $value
}

# Move one pin group to another edge in memory when TMU_MOVE_PINS asks
# ("hdr west", for example), so that the check can be seen to fail.
if { [info exists ::env(TMU_MOVE_PINS)] && $::env(TMU_MOVE_PINS) ne "" } {
  suppress_message PPL 70
  lassign $::env(TMU_MOVE_PINS) group edge
  set step [expr {$die_height / 300.0}]
  set index 0
  foreach bterm [$block getBTerms] {
    if { ![string match ${group}_* [$bterm getName]] } { continue }
    set at [expr {1.0 + $step * $index}]
    switch $edge {
      west { place_pin -pin_name [$bterm getName] -layer M4 -location [list 0 $at] -pin_size {0.192 0.024} -force_to_die_boundary }
      east { place_pin -pin_name [$bterm getName] -layer M4 -location [list $die_width $at] -pin_size {0.192 0.024} -force_to_die_boundary }
      default { error "Floorplan check: TMU_MOVE_PINS takes a group and west or east" }
    }
    incr index
  }
  puts "Floorplan check: moved $index $group pins to the $edge edge for this run"
}

# Utilization: the synthesized cells over the rows, against the 50% rule
set rule 0.50
set setting [flow_setting TMU_UTILIZATION]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set property [odb::dbDoubleProperty_find $block tmu_synth_cell_area]
set freeze [odb::dbDoubleProperty_find $block tmu_freeze_cell_area]
if { $property eq "NULL" || $freeze eq "NULL" } {
  result 0 utilization "the database carries no synthesized or RTL-freeze cell area from the floorplan step"
} else {
  set start [expr {[$freeze getValue] / $row_area}]
  result [expr {abs($start - $rule) <= 0.005 && $setting == $rule}] utilization \
    [format "starting %.3f of the rows (%.0f um2) at RTL freeze, flow setting %s, rule %.2f" $start $row_area $setting $rule]
  puts [format "INFO utilization: this netlist starts at %.3f of the rows (%.1f um2 of synthesized cells)" \
    [expr {[$property getValue] / $row_area}] [$property getValue]]
}
lassign [flow_setting TMU_OUTLINE] frozen_width frozen_height
result [expr {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001}] outline \
  [format "%.3f x %.3f um against %.3f x %.3f um frozen at RTL freeze" $die_width $die_height $frozen_width $frozen_height]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_SPACER" } { continue }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO utilization: %.3f of the rows after placement, taps and buffers included, fill left out" \
  [expr {$placed_area / $row_area}]]

# Outline: a 4:1 strip
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - 4.0) <= 0.1 && [flow_setting TMU_ASPECT] == 4}] outline \
  [format "%.3f x %.3f um, aspect %.2f" $die_width $die_height $aspect]

# Bank macros by query: index, key or link, box and orientation
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } { continue }
  if { ![regexp {bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank] } { continue }
  if { [string match *u_key* [$inst getName]] } {
    dict set banks $bank key $inst
  } elseif { [string match *u_link* [$inst getName]] } {
    dict set banks $bank link $inst
  }
}
set complete [expr {[dict size $banks] == 8}]
dict for {bank parts} $banks {
  if { [dict size $parts] != 2 } { set complete 0 }
}
result $complete "bank macros" "[dict size $banks] banks found, each with a key and a link macro"

if { $complete } {
  # Orientation: key MY, link R0, so that their pins face the channel
  set oriented 1
  set flush 1
  set abutted 1
  set channels {}
  set middle [um [[[dict get $banks 4 key] getBBox] xMin]]
  set sides 1
  for { set bank 0 } { $bank < 8 } { incr bank } {
    set key [dict get $banks $bank key]
    set link [dict get $banks $bank link]
    if { [$key getOrient] ne "MY" || [$link getOrient] ne "R0" } { set oriented 0 }
    foreach inst [list $key $link] {
      if { [[$inst getBBox] yMax] != [$die yMax] } { set flush 0 }
      if { $bank < 4 && [um [[$inst getBBox] xMax]] > $middle } { set sides 0 }
      if { $bank >= 4 && [um [[$inst getBBox] xMin]] < $middle } { set sides 0 }
    }
    lappend channels [um [expr {[[$link getBBox] xMin] - [[$key getBBox] xMax]}]]
    if { $bank < 7 } {
      set next [dict get $banks [expr {$bank + 1}] key]
      if { [[$link getBBox] xMax] != [[$next getBBox] xMin] } { set abutted 0 }
    }
  }
  result $oriented "macro orientation" "every key macro MY and every link macro R0"
  result $flush "macro row" "all 16 bank macros flush with the north edge"
  result $abutted "macro row" "neighbouring banks abut on their pinless sides"
  result $sides "macro row" "banks 0 to 3 west and 4 to 7 east of the middle at [format %.2f $middle] um"
  set narrow [tcl::mathfunc::min {*}$channels]
  set wide [tcl::mathfunc::max {*}$channels]
  result [expr {$narrow >= 5.0 && $wide <= 7.0}] "bank channels" \
    [format "%.2f to %.2f um between key and link pins" $narrow $wide]
  set row_start [um [[[dict get $banks 0 key] getBBox] xMin]]
  set row_end [um [[[dict get $banks 7 link] getBBox] xMax]]
  set row_width [expr {$row_end - $row_start}]
  result [expr {abs($row_width - 315.52) <= 1.0 && $row_start >= 0 && $row_end <= $die_width}] "macro row" \
    [format "%.2f um wide from %.2f to %.2f um in a %.3f um die" $row_width $row_start $row_end $die_width]
  set mid_error [expr {abs(($row_start + $row_end) / 2 - $die_width / 2)}]
  result [expr {$mid_error <= 0.5}] "macro row" [format "centred within %.3f um" $mid_error]
}

# Halos: no row and no standard cell inside any macro's keep-out
set halo_x [flow_setting MACRO_ROWS_HALO_X]
set halo_y [flow_setting MACRO_ROWS_HALO_Y]
set keepouts {}
set macros 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  incr macros
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}] [$inst getName]]
}
proc overlaps { box keepout } {
  lassign $keepout x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set row_hits 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if { [overlaps [$row getBBox] $keepout] } { incr row_hits }
  }
}
set cell_hits 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } { continue }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if { [overlaps $box $keepout] } {
      incr cell_hits
      break
    }
  }
}
result [expr {$macros == 20 && $halo_x > 0 && $halo_y > 0 && $row_hits == 0 && $cell_hits == 0}] halos \
  [format "%d macros, keep-out %.2f um across and %.2f um along, %d rows and %d cells inside" \
    $macros $halo_x $halo_y $row_hits $cell_hits]

# Pin sides per group
set third [expr {$die_width / 3}]
set header_from [expr {$complete ? [um [[[dict get $banks 3 key] getBBox] xMin]] : 0}]
set header_to [expr {$complete ? [um [[[dict get $banks 4 link] getBBox] xMax]] : 0}]
set groups [list \
  hdr north $header_from $header_to "over banks 3 and 4" \
  cmd south $third [expr {2 * $third}] "middle third" \
  cpl south $third [expr {2 * $third}] "middle third" \
  clk south $third [expr {2 * $third}] "middle third" \
  rst south $third [expr {2 * $third}] "middle third" \
  reg west 0 $die_height "west edge" \
  scan east 0 $die_height "east edge"]
set grouped {}
set top_pin_layer 0
foreach {group edge from to where} $groups {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![string match ${group}* $name] } { continue }
    incr count
    lappend grouped $name
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set top_pin_layer [expr {max($top_pin_layer, [$layer getRoutingLevel])}]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch $edge {
          north { set ok [expr {[$box yMax] == [$die yMax] && $x >= $from && $x <= $to}] }
          south { set ok [expr {[$box yMin] == [$die yMin] && $x >= $from && $x <= $to}] }
          west { set ok [expr {[$box xMin] == [$die xMin] && $y >= $from && $y <= $to}] }
          east { set ok [expr {[$box xMax] == [$die xMax] && $y >= $from && $y <= $to}] }
        }
        if { !$ok } { lappend wrong $name }
      }
    }
    if { [llength [$bterm getBPins]] == 0 } { lappend wrong $name }
  }
  set detail "$count pins on the $edge edge, $where"
  if { [llength $wrong] > 0 } {
    set detail "[llength $wrong] of $count pins off the $edge edge ($where), first [lindex $wrong 0]"
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] "pins $group" $detail
}
set loose {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  if { [$bterm getName] ni $grouped } { lappend loose [$bterm getName] }
}
result [expr {[llength $loose] == 0}] "pin groups" "[llength $loose] ports outside every group [lrange $loose 0 4]"

# Routing layers: signals on M1 to M7, supply pins on M9
set tech [ord::get_db_tech]
set top_layer [routing_limit top_layer]
set top_supply [routing_limit top_supply_layer]
set flow_top [flow_setting MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
result [expr {$flow_top eq $top_layer && $top_pin_layer <= $top_level}] "routing layers" \
  "flow top layer $flow_top, limit $top_layer, highest signal pin on level $top_pin_layer"
set supply_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } { continue }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
result [expr {[dict keys $supply_layers] eq $top_supply}] "supply pins" \
  "supply pins on [dict keys $supply_layers], limit $top_supply"
set wired_above 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  set wire [$net getWire]
  if { $wire eq "NULL" } { continue }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { [[$decoder getLayer] getRoutingLevel] > $top_level } { incr wired_above }
  }
}
result [expr {$wired_above == 0}] "routing layers" "$wired_above signal wire shapes above $top_layer"

# Scan: every register a scan flop, every scan enable on scan_en
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

# Follow a pin back through buffers to the cell or port that drives it
proc source_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net eq "NULL" } { return NULL }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } { return NULL }
    set cell [[[$driver getInst] getMaster] getName]
    if { ![string match BUF* $cell] && ![string match HB* $cell] } {
      return [$driver getInst]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

set flops 0
set plain {}
set enabled 0
set gates 0
set gates_enabled 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    incr flops
    if { [source_of [$inst findITerm SE]] eq "scan_en" } { incr enabled }
  } elseif { [string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master] } {
    lappend plain [$inst getName]
  } elseif { [string match ICG* $master] } {
    incr gates
    if { [source_of [$inst findITerm SE]] eq "scan_en" } { incr gates_enabled }
  }
}
result [expr {$flops > 0 && [llength $plain] == 0}] "scan flops" \
  "$flops scan flops, [llength $plain] registers without scan [lrange $plain 0 2]"
result [expr {$enabled == $flops}] "scan enable" "$enabled of $flops scan enables driven from scan_en"
result [expr {$gates > 0 && $gates_enabled == $gates}] "clock gates" "$gates_enabled of $gates test enables driven from scan_en"
set scan_in [llength [lmap bterm [$block getBTerms] { if {[string match scan_in* [$bterm getName]]} { set bterm } else { continue } }]]
set scan_out [llength [lmap bterm [$block getBTerms] { if {[string match scan_out* [$bterm getName]]} { set bterm } else { continue } }]]
result [expr {$scan_in == 16 && $scan_out == 16}] "scan ports" "$scan_in scan inputs and $scan_out scan outputs"

# Chains: stitched after placement, so until then each SI holds its own QN
set stitched 0
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } { continue }
  if { [source_of [$inst findITerm SI]] ne $inst } { incr stitched }
}
if { $stitched == 0 } {
  puts "SKIP scan chains: not stitched yet, every SI holds its own QN until stitching after placement"
} else {
  # Cut one chain in memory when TMU_CUT_CHAIN is set, so that the walk can be seen to fail
  if { [info exists ::env(TMU_CUT_CHAIN)] } {
    foreach inst [$block getInsts] {
      if { [string match SDF* [[$inst getMaster] getName]] && [source_of [$inst findITerm SI]] ne $inst } {
        [$inst findITerm SI] disconnect
        puts "Floorplan check: cut the chain at [$inst getName] for this run"
        break
      }
    }
  }

  # Walk each chain back from its scan_out port to a scan_in port
  set visited [dict create]
  set lengths {}
  set broken {}
  foreach bterm [$block getBTerms] {
    if { ![string match scan_out* [$bterm getName]] } { continue }
    set driver [driver_of [$bterm getNet]]
    set source [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if { $source ne "NULL" && [regexp {^(BUF|HB)} [[$source getMaster] getName]] } {
      set source [source_of [$source findITerm A]]
    }
    set length 0
    while { $source ne "NULL" && ![string match scan_* $source] } {
      if { ![string match SDF* [[$source getMaster] getName]] || [dict exists $visited $source] } {
        set source NULL
        break
      }
      dict set visited $source 1
      incr length
      set source [source_of [$source findITerm SI]]
    }
    if { [string match scan_in* $source] } {
      lappend lengths $length
    } else {
      lappend broken [$bterm getName]
    }
  }
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
  result [expr {[llength $lengths] == 16 && [dict size $visited] == $flops && [llength $broken] == 0}] \
    "scan chains" [format "%d chains from scan_in to scan_out, %d to %d flops, %d of %d flops, broken at %s" \
    [llength $lengths] $shortest $longest [dict size $visited] $flops [expr {[llength $broken] ? $broken : "none"}]]
}

# Vt share: SLVT at most 25% of the standard cells
# TMU_SWAP_SLVT swaps every LVT cell for its SLVT twin in memory, so that the
# share can be seen to fail.
if { [info exists ::env(TMU_SWAP_SLVT)] } {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![string match *_L $name] } { continue }
    set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
    if { $twin ne "NULL" && [$inst swapMaster $twin] } { incr swapped }
  }
  puts "Floorplan check: swapped $swapped LVT cells to SLVT for this run"
}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} } { continue }
  incr cells
  if { [string match *_SL [$master getName]] } { incr slvt }
}
result [expr {$cells > 0 && $slvt <= 0.25 * $cells}] "SLVT share" \
  [format "%d of %d standard cells, %.1f%%, limit 25%%" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

if { $failed > 0 } {
  puts "Floorplan check: FAIL, $failed items failed"
  exit 1
}
puts "Floorplan check: PASS"
