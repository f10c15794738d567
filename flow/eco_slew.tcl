# Slew repair on the routed database: split the far loads off a net
#
# Sourced by flow/eco.tcl. After routing, a few nets of the placement's
# buffer trees carry loads so far from their driver that the wire alone
# takes their pins over the slew limit: on route-10, net10797, a BUFx5 of
# the fastest threshold voltage at x = 258 um, read 97 ps at its output
# and up to 357 ps at loads 27 to 68 um west of it. A larger driver does
# not reach them (a BUFx24 in its place read 333 ps at the same pin, with
# the same extracted wires), so the loads are split instead: every load of
# such a net whose slew at SS is above a fraction of the limit moves to a
# new buffer placed at the centre of those loads, which the net's driver
# then drives in their place. The wires of both nets are routed again.

# Pins over the slew limit at SS with their limits in ps, from STA's report
proc tmu_slew_limits { report } {
  report_check_types -max_slew -violators -scenes slow > $report
  set limits [dict create]
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin limit] } {
      if { ![string is double -strict $limit] } {
        close $file
        error "Slew ECO: unparsed limit in $report: $line"
      }
      dict set limits $pin $limit
    }
  }
  close $file
  return $limits
}

# Split the nets of the pins over the limit
# keep: the fraction of the limit up to which a load stays on its net.
# Returns the names of the new buffers.
proc tmu_slew_split { report keep master_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "Slew ECO: no master $master_name"
  }
  set lib_cells [get_lib_cells */$master_name]
  if { [llength $lib_cells] == 0 } {
    error "Slew ECO: no Liberty cell $master_name"
  }
  set lib_cell [lindex $lib_cells 0]
  set in_port [lindex [get_lib_pins -of_objects $lib_cell -filter "direction == input"] 0]
  set out_port [lindex [get_lib_pins -of_objects $lib_cell -filter "direction == output"] 0]
  set in_name [get_property $in_port name]
  set out_name [get_property $out_port name]

  # The nets of the violating pins, each with its lowest limit
  set nets [dict create]
  dict for {name limit} [tmu_slew_limits $report] {
    set pin [get_pins $name]
    if { [sta::is_clock $pin] } {
      error "Slew ECO: pin $name of the clock network is over the slew limit; this repair is for data nets"
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if { ![dict exists $nets $net] || [dict get $nets $net] > $limit } {
      dict set nets $net $limit
    }
  }

  set buffers {}
  set index 0
  foreach net_name [lsort [dict keys $nets]] {
    set threshold [expr {$keep * [dict get $nets $net_name]}]
    set drivers [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      error "Slew ECO: net $net_name has [llength $drivers] drivers"
    }
    set db_net [sta::sta_to_db_net [get_nets $net_name]]
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if { $slew <= $threshold } { continue }
      set iterm [sta::sta_to_db_pin $load]
      if { $iterm eq "NULL" } {
        error "Slew ECO: load [get_full_name $load] of $net_name is no instance pin"
      }
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        error "Slew ECO: load [get_full_name $load] of $net_name has no pin shape"
      }
      lappend far $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set loads [llength [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]]
    if { [llength $far] == 0 } {
      error "Slew ECO: net $net_name is over the limit but no load is above [format %.1f $threshold] ps"
    }
    set x [expr {round($sum_x / double([llength $far]))}]
    set y [expr {round($sum_y / double([llength $far]))}]
    while { [$block findInst eco_slew_buf_$index] ne "NULL" || [$block findNet eco_slew_net_$index] ne "NULL" } {
      incr index
    }
    set inst [odb::dbInst_create $block $master eco_slew_buf_$index]
    set new_net [odb::dbNet_create $block eco_slew_net_$index]
    $new_net setSigType SIGNAL
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm $in_name] connect $db_net
    [$inst findITerm $out_name] connect $new_net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    puts [format "Slew ECO: %s, %d of %d loads above %.1f ps moved to %s (%s) at (%.2f, %.2f) um" \
      $net_name [llength $far] $loads $threshold [$inst getName] $master_name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend buffers [$inst getName]
    incr index
  }
  return $buffers
}

# Route with the router's stops on DRT-1231 caught
# When the router stops because a pin has no access point, that pin's net
# loses its wires as well and the route starts again, up to retries times.
# Returns the number of restarts.
proc tmu_route_with_retries { route_args log retries } {
  set block [ord::get_db_block]
  for { set attempt 0 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$route_args } message] } {
      return $attempt
    }
    if { ![string match *DRT-1231* $message] || $attempt >= $retries } {
      error "Slew ECO: detailed route stopped: $message"
    }
    after 2000
    set pin [tmu_pin_without_access $log]
    if { $pin eq "" } {
      error "Slew ECO: detailed route stopped with DRT-1231 and the log names no pin"
    }
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if { $inst eq "NULL" } {
      error "Slew ECO: DRT-1231 names pin $pin of no instance in the block"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if { $iterm eq "NULL" || ![tmu_reroutable [$iterm getNet]] } {
      error "Slew ECO: DRT-1231 on pin $pin, whose net cannot be routed again"
    }
    if { [[$iterm getNet] getWire] eq "NULL" } {
      error "Slew ECO: DRT-1231 again on pin $pin, whose net [[$iterm getNet] getName] has no wires left to take off"
    }
    puts "Slew ECO: DRT-1231 on $pin; its net [[$iterm getNet] getName] loses its wires too, and the route starts again"
    tmu_unroute [list [$iterm getNet]]
  }
}
