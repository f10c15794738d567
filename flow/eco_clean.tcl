# Router marker repair on the routed database
# The detailed route stops after a fixed number of passes and leaves its last
# markers in the hotspot of the south band. These procedures read the
# router's marker report, take the wires off every signal net that a marker
# names and off the nets of every cell within a margin of a marker, and route
# those nets again with the routed rest of the block held as it is.

# Markers of a detailed route report
# Each marker is a dict with its type, layer, box (um) and the net names that
# it lists as sources.
proc tmu_read_markers { path } {
  if { ![file readable $path] } {
    error "Clean: no marker report $path"
  }
  set markers {}
  set type ""
  set sources {}
  set file [open $path r]
  while { [gets $file line] >= 0 } {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set sources {}
    } elseif { [regexp {^\s*srcs: (.*)$} $line -> list] } {
      set sources {}
      foreach source [split [string trim $list] " "] {
        if { [string match net:* $source] } {
          lappend sources [string range $source 4 end]
        }
      }
    } elseif { [regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
        $line -> x1 y1 x2 y2 layer] } {
      if { $type eq "" } {
        close $file
        error "Clean: marker box without a type in $path: $line"
      }
      lappend markers [dict create type $type layer $layer box [list $x1 $y1 $x2 $y2] nets $sources]
      set type ""
    } elseif { [string trim $line] ne "" } {
      close $file
      error "Clean: unparsed line in $path: $line"
    }
  }
  close $file
  return $markers
}

# A net of the block by the name that the router printed
proc tmu_find_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  return $net
}

# Whether a net's wires may be taken off and routed again
proc tmu_reroutable { net } {
  if { $net eq "NULL" || [$net isSpecial] } { return 0 }
  if { [$net getSigType] in {POWER GROUND} } { return 0 }
  return 1
}

# Nets to route again around the markers
# Every signal net that a marker names, and every net of a cell whose box
# comes within margin (um) of a marker, except clock nets and nets of more
# than max_pins pins, which are taken only when a marker names them.
proc tmu_marker_nets { markers margin max_pins } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {round(2.0 * $dbu)}]
  set nets [dict create]
  set windows [dict create]
  set index 0
  foreach marker $markers {
    foreach name [dict get $marker nets] {
      set net [tmu_find_net $name]
      if { $net eq "NULL" } {
        error "Clean: marker names net $name, which the block does not hold"
      }
      if { [tmu_reroutable $net] } {
        dict set nets [$net getName] $net
      }
    }
    lassign [dict get $marker box] x1 y1 x2 y2
    set box [list [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
      [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
    lassign $box bx1 by1 bx2 by2
    for { set tx [expr {$bx1 / $tile}] } { $tx <= $bx2 / $tile } { incr tx } {
      for { set ty [expr {$by1 / $tile}] } { $ty <= $by2 / $tile } { incr ty } {
        dict lappend windows "$tx,$ty" $box
      }
    }
    incr index
  }
  set named [dict size $nets]
  set cells 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [[$inst getMaster] isFiller] } { continue }
    set ibox [$inst getBBox]
    set ix1 [$ibox xMin]
    set iy1 [$ibox yMin]
    set ix2 [$ibox xMax]
    set iy2 [$ibox yMax]
    set near 0
    for { set tx [expr {$ix1 / $tile}] } { $tx <= $ix2 / $tile && !$near } { incr tx } {
      for { set ty [expr {$iy1 / $tile}] } { $ty <= $iy2 / $tile && !$near } { incr ty } {
        if { ![dict exists $windows "$tx,$ty"] } { continue }
        foreach box [dict get $windows "$tx,$ty"] {
          lassign $box bx1 by1 bx2 by2
          if { $ix1 <= $bx2 && $ix2 >= $bx1 && $iy1 <= $by2 && $iy2 >= $by1 } {
            set near 1
            break
          }
        }
      }
    }
    if { !$near } { continue }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![tmu_reroutable $net] || [$net getSigType] eq "CLOCK" } { continue }
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] > $max_pins } { continue }
      dict set nets [$net getName] $net
    }
  }
  puts "Clean: [llength $markers] markers name $named signal nets; $cells cells lie within $margin um of one;\
 [dict size $nets] nets to route again"
  return [dict values $nets]
}

# Take the wires off the nets and give them new guides
proc tmu_unroute { nets } {
  global_route -start_incremental
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  global_route -end_incremental
  return $count
}

# The pin that the router last found without an access point, from the log
# The router names the pin only in its message; the Tcl error carries the
# message's code alone.
proc tmu_pin_without_access { log } {
  if { ![file readable $log] } {
    error "Clean: no log $log to read the router's message from"
  }
  set file [open $log r]
  set pin ""
  while { [gets $file line] >= 0 } {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  close $file
  return $pin
}

# Route the nets again
# When the router stops with DRT-1231 on a pin whose net it was not asked to
# route, that net's wires come off too and the route starts again, up to
# retries times.
proc tmu_reroute { nets route_args log retries } {
  set block [ord::get_db_block]
  puts "Clean: wires taken off [tmu_unroute $nets] nets"
  for { set attempt 0 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$route_args } message] } {
      return $attempt
    }
    if { ![string match *DRT-1231* $message] || $attempt >= $retries } {
      error "Clean: detailed route stopped: $message"
    }
    after 2000
    set pin [tmu_pin_without_access $log]
    if { $pin eq "" } {
      error "Clean: detailed route stopped with DRT-1231 and the log names no pin"
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$split - 1}]]]]
    }
    if { $inst eq "NULL" } {
      error "Clean: DRT-1231 names pin $pin of no instance in the block"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if { $iterm eq "NULL" || ![tmu_reroutable [$iterm getNet]] } {
      error "Clean: DRT-1231 on pin $pin, whose net cannot be routed again"
    }
    puts "Clean: DRT-1231 on $pin; its net [[$iterm getNet] getName] is routed again too"
    tmu_unroute [list [$iterm getNet]]
  }
}
