# In-place timing ECO: threshold-voltage swaps on the routed database
#
# Sourced by flow/eco.tcl. A cell and its twin of another threshold voltage
# (the kit's _R, _L and _SL cells of one name) have the same size, pins and
# routing obstructions; they differ only on implant layers. Swapping one for
# the other therefore keeps every routed wire and fill cell valid, and needs
# no router. Every swap is checked against that rule before it is made.
#
# The stock repair_timing with '-sequence vt_swap' stopped with a
# segmentation fault on route-6's final database, so the selection is done
# here: each pass takes the worst path into every endpoint below the margin
# and swaps the cells of its data part with the longest stage delays.

# The next faster twin of a master: R to L, L to SL
proc tmu_faster_master { name } {
  if { [regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base vt] } {
    switch $vt {
      R { return ${base}L }
      L { return ${base}SL }
    }
  }
  return ""
}

# Size, pin shapes and obstructions on routing and cut layers of a master
proc tmu_footprint { master } {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    if { [[$box getTechLayer] getType] ni {ROUTING CUT} } { continue }
    lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

proc tmu_same_footprint { first second } {
  return [expr {[tmu_footprint $first] eq [tmu_footprint $second]}]
}

# The footprint check must refuse a pair that differs: a cell and its
# double-strength version have other sizes and pins
foreach {first second} {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L AO221x1_ASAP7_75t_L AO221x2_ASAP7_75t_L} {
  if { [tmu_same_footprint [[ord::get_db] findMaster $first] [[ord::get_db] findMaster $second]] } {
    error "Vt ECO: the footprint check takes $first and $second for twins"
  }
}

# Swap an instance to another master, which must be a footprint twin
proc tmu_swap_to { name master_name } {
  set inst [[ord::get_db_block] findInst $name]
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster $master_name]
  if { $new eq "NULL" || ![tmu_same_footprint $old $new] } {
    error "Vt ECO: $master_name is no footprint twin of [$old getName] ($name)"
  }
  set lib_cells [get_lib_cells */$master_name]
  if { [llength $lib_cells] == 0 } {
    error "Vt ECO: no Liberty cell $master_name"
  }
  replace_cell [get_cells $name] [lindex $lib_cells 0]
}

# The cells of a setup path's data part with their stage delays in ps,
# from the endpoint back to the launching register or macro
proc tmu_path_stages { path_end } {
  set stages {}
  set out_arrival ""
  set out_inst ""
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if { $inst eq "NULL" || [get_full_name $inst] eq "" } { break }
    set vertex [lindex [$pin vertices] 0]
    set arrival [sta::time_sta_ui [[sta::vertex_worst_arrival_path $vertex max] arrival]]
    if { [$pin is_driver] } {
      set out_arrival $arrival
      set out_inst $inst
    } elseif { $out_inst ne "" && $inst eq $out_inst } {
      lappend stages [list [expr {$out_arrival - $arrival}] [get_full_name $inst]]
      set out_inst ""
      if { [regexp {^(S?DFF|SDF|DHL|DLL|ICG|fake)} [get_name [$inst cell]]] } { break }
    }
  }
  return $stages
}

# Swap cells on setup paths at SS below a margin in ps
# Each pass swaps up to per_path cells on the worst path into each endpoint,
# longest stage delay first, skipping cells in tmu_vt_frozen.
proc tmu_vt_setup { margin passes per_path } {
  global tmu_vt_original tmu_vt_frozen
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin]
    if { [llength $ends] == 0 } { break }
    set chosen [dict create]
    foreach path_end $ends {
      set taken 0
      foreach stage [lsort -real -decreasing -index 0 [tmu_path_stages $path_end]] {
        if { $taken >= $per_path } { break }
        set name [lindex $stage 1]
        if { [dict exists $chosen $name] } {
          incr taken
          continue
        }
        if { [dict exists $tmu_vt_frozen $name] } { continue }
        set inst [[ord::get_db_block] findInst $name]
        if { $inst eq "NULL" || [[$inst getMaster] isBlock] } { continue }
        set faster [tmu_faster_master [[$inst getMaster] getName]]
        if { $faster eq "" } { continue }
        dict set chosen $name $faster
        incr taken
      }
    }
    if { [dict size $chosen] == 0 } { break }
    dict for {name faster} $chosen {
      if { ![dict exists $tmu_vt_original $name] } {
        dict set tmu_vt_original $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
      }
      tmu_swap_to $name $faster
    }
    puts [format "Vt ECO: pass %d, %d endpoints below %.0f ps, %d cells swapped, setup WNS %.1f ps at SS" \
      $pass [llength $ends] $margin [dict size $chosen] [worst_slack_ps max slow]]
  }
}

# Undo the swaps on every failing hold path at SS and FF
# The cells undone are frozen, so that setup passes leave them alone.
proc tmu_vt_hold_undo { } {
  global tmu_vt_original tmu_vt_frozen
  set undone 0
  foreach scene {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if { $inst eq "NULL" } { continue }
        set name [get_full_name $inst]
        if { [dict exists $tmu_vt_original $name] } {
          tmu_swap_to $name [dict get $tmu_vt_original $name]
          dict unset tmu_vt_original $name
          dict set tmu_vt_frozen $name 1
          incr undone
        }
      }
    }
  }
  return $undone
}

# Pins over the slew limit at SS, from STA's own report
proc tmu_slew_violators { report } {
  report_check_types -max_slew -violators -scenes slow > $report
  set pins {}
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}

# The cells that drive a pin's net, leaving out the clock network
proc tmu_net_drivers { pin } {
  set names {}
  if { [sta::is_clock $pin] } { return $names }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if { [sta::is_clock $driver] } { continue }
    lappend names [get_full_name [get_cells -of_objects $driver]]
  }
  return $names
}

# Swap the drivers of nets with pins over the slew limit at SS
# A driver that is already of the fastest kind gets a sharper input slew
# instead: the cells that drive its inputs are swapped.
proc tmu_vt_slew { report passes } {
  global tmu_vt_original
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set drivers [dict create]
    foreach pin [tmu_slew_violators $report] {
      foreach name [tmu_net_drivers [get_pins $pin]] {
        set inst [[ord::get_db_block] findInst $name]
        if { $inst ne "NULL" && [tmu_faster_master [[$inst getMaster] getName]] eq ""
             && ![regexp {^(S?DFF|SDF|DHL|DLL|ICG|fake)} [[$inst getMaster] getName]] } {
          foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
            foreach earlier [tmu_net_drivers $input] {
              dict set drivers $earlier 1
            }
          }
        } else {
          dict set drivers $name 1
        }
      }
    }
    set swapped 0
    foreach name [dict keys $drivers] {
      set inst [[ord::get_db_block] findInst $name]
      if { $inst eq "NULL" || [[$inst getMaster] isBlock] } { continue }
      set faster [tmu_faster_master [[$inst getMaster] getName]]
      if { $faster eq "" } { continue }
      if { ![dict exists $tmu_vt_original $name] } {
        dict set tmu_vt_original $name [[$inst getMaster] getName]
      }
      tmu_swap_to $name $faster
      incr swapped
    }
    puts "Vt ECO: slew pass $pass, [dict size $drivers] drivers of pins over the limit, $swapped swapped"
    if { $swapped == 0 } { break }
  }
}
