# Scan chains ordered with the clock tree, after the tree is built
# Sourced by flow/cts_repair.tcl before hold repair, with TMU_SCAN_ORDER=1.
#
# The chains are stitched by place before the tree exists (flow/scan_stitch.tcl).
# A link between two flops of one clock leaf always meets hold. A link between
# two leaves is a hold path across the part of the two clock paths that they
# don't share, where the SDC's early and late derates apart cost about a tenth
# of that latency, on top of the leaves' skew: on release 1.0's tree 5,253 of
# the 7,300 links between leaves fell short of the repair's target, and none
# of the 3,170 inside one leaf.
#
# This step keeps each chain's ports and length, and orders its flops again
# (flow/scan_order.py) for the least wire plus a charge for every hold buffer
# that a link is predicted to need. TMU_SCAN_ORDER_MEMBERSHIP is stitched to
# keep each chain's flops, or leaf to give each clock leaf whole to one chain
# first. TMU_SCAN_ORDER_WEIGHT is the charge in um of wire per buffer, or cap
# for the largest charge that holds each chain's wire within 8% of its
# stitched order. It writes the clock
# arrivals, the tree and the SI slacks of the present order to a folder,
# reads the new order back, stitches it, and checks it.

set order_block [ord::get_db_block]
set order_dbu [$order_block getDbUnitsPerMicron]
set order_chains 16
set order_dir $::env(OBJECTS_DIR)/scan_order
file delete -force $order_dir
file mkdir $order_dir

# Earliest and latest rising clock arrival at a pin, per scene, in ps
proc order_arrivals { pin_name } {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set result [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      set scene [lindex [$path tag] 1]
      set arrival [sta::time_sta_ui [$path arrival]]
      set key ${scene}_$side
      if { ![dict exists $result $key] } {
        dict set result $key $arrival
      } elseif { $side eq "min" } {
        dict set result $key [expr {min([dict get $result $key], $arrival)}]
      } else {
        dict set result $key [expr {max([dict get $result $key], $arrival)}]
      }
    }
    $paths finish
  }
  set values {}
  foreach key {fast_min fast_max slow_min slow_max} {
    if { ![dict exists $result $key] } {
      error "Scan order: no $key clock arrival at $pin_name"
    }
    lappend values [format %.3f [dict get $result $key]]
  }
  return $values
}

proc order_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Flops of a chain in shift order, from its scan_in buffer
proc order_chain_flops { chain } {
  set block [ord::get_db_block]
  set net [$block findNet "scan_in_buffered_$chain"]
  if { $net eq "NULL" } {
    error "Scan order: no net scan_in_buffered_$chain"
  }
  set order {}
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
        if { $next ne "" } {
          error "Scan order: net [$net getName] drives two scan inputs"
        }
        set next [$iterm getInst]
      }
    }
    if { $next eq "" } { break }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  return $order
}

proc order_centre { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

# Chain wire as the stitching stage measures it (um)
proc order_wire { chain order } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set y0 [expr {double([[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]) / $dbu}]
  set length 0.0
  foreach inst $order {
    lassign [order_centre $inst] x y
    set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
    set x0 $x
    set y0 $y
  }
  return [expr {$length + abs(double([[$block getDieArea] xMax]) / $dbu - $x0)}]
}

# Timing with the present order
estimate_parasitics -placement
sta::redirect_string_begin
report_worst_slack -min
sta::redirect_string_end

# Flops with their chain, place, clock leaf and clock arrivals
set chains_before {}
set si_pins {}
set leaves [dict create]
set file [open $order_dir/flops.tsv w]
puts $file [join {flop chain index x y leaf fast_early fast_late slow_early slow_late} \t]
for { set chain 0 } { $chain < $order_chains } { incr chain } {
  set order [order_chain_flops $chain]
  if { [llength $order] == 0 } {
    error "Scan order: chain $chain holds no flops"
  }
  lappend chains_before $order
  set index 0
  foreach inst $order {
    set clock [[$inst findITerm CLK] getNet]
    dict set leaves [$clock getName] $clock
    lappend si_pins [get_pins "[$inst getName]/SI"]
    puts $file [join [list [$inst getName] $chain $index {*}[order_centre $inst] [$clock getName] \
      {*}[order_arrivals "[$inst getName]/CLK"]] \t]
    incr index
  }
}
close $file

# The clock tree above the leaves, with the arrivals at each net's driver
set file [open $order_dir/tree.tsv w]
puts $file [join {net parent fast_early fast_late slow_early slow_late} \t]
set pending [dict values $leaves]
set seen [dict create]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [dict exists $seen [$net getName]] } { continue }
  dict set seen [$net getName] 1
  set driver [order_driver $net]
  if { $driver eq "NULL" } {
    puts $file [join [list [$net getName] "" 0 0 0 0] \t]
    continue
  }
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if { $input eq "NULL" } {
    set input [$inst findITerm CLK]
  }
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    error "Scan order: clock driver [$inst getName] has no clock input"
  }
  puts $file [join [list [$net getName] [[$input getNet] getName] \
    {*}[order_arrivals "[$inst getName]/[[$driver getMTerm] getName]"]] \t]
  lappend pending [$input getNet]
}
close $file

# Hold slack at every SI, per scene
set file [open $order_dir/slack.tsv w]
puts $file [join {flop fast slow} \t]
set slacks [dict create]
foreach scene {fast slow} {
  set paths [find_timing_paths -to $si_pins -path_delay min -scenes $scene \
    -group_path_count [expr {2 * [llength $si_pins]}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_full_name [$path pin]]
    dict set slacks [string map {\\ {}} [string range $pin 0 end-3]] $scene [format %.3f [sta::time_sta_ui [$path slack]]]
  }
}
foreach order $chains_before {
  foreach inst $order {
    set name [$inst getName]
    set key [string map {\\ {}} $name]
    if { ![dict exists $slacks $key fast] || ![dict exists $slacks $key slow] } {
      error "Scan order: no hold path to $name/SI in both scenes"
    }
    puts $file [join [list $name [dict get $slacks $key fast] [dict get $slacks $key slow]] \t]
  }
}
close $file

# Die edge and port places
set file [open $order_dir/ports.tsv w]
puts $file [join {kind chain value} \t]
puts $file [join [list die_xmax -1 [format %.3f [expr {double([[$order_block getDieArea] xMax]) / $order_dbu}]]] \t]
for { set chain 0 } { $chain < $order_chains } { incr chain } {
  foreach port {scan_in scan_out} {
    set bterm [$order_block findBTerm "$port\[$chain\]"]
    if { $bterm eq "NULL" } {
      error "Scan order: no port $port\[$chain\]"
    }
    puts $file [join [list $port $chain [format %.3f [expr {double([[$bterm getBBox] yMin]) / $order_dbu}]]] \t]
  }
}
close $file

# Order the chains
set order_script [file join [file dirname [file normalize [info script]]] scan_order.py]
set order_args [list --target $::env(HOLD_SLACK_MARGIN) --threads $::env(NUM_CORES) \
  --membership $::env(TMU_SCAN_ORDER_MEMBERSHIP)]
if { $::env(TMU_SCAN_ORDER_WEIGHT) ne "cap" } {
  lappend order_args --weight $::env(TMU_SCAN_ORDER_WEIGHT)
}
set log [exec python3 $order_script $order_dir {*}$order_args 2>@1]
puts $log

# Read the new order back
set new_orders [dict create]
set file [open $order_dir/order.tsv]
gets $file
while { [gets $file line] >= 0 } {
  lassign [split $line \t] chain position name
  set inst [$order_block findInst $name]
  if { $inst eq "NULL" } {
    error "Scan order: no instance $name"
  }
  dict lappend new_orders $chain $inst
}
close $file

# Every scan flop lies on exactly one chain of the new order
set flops_before [lsort [lmap inst [concat {*}$chains_before] { $inst getName }]]
set flops_after [lsort [lmap inst [concat {*}[dict values $new_orders]] { $inst getName }]]
if { $flops_after ne $flops_before } {
  error "Scan order: the new order holds other flops than the stitched chains"
}

# Stitch each chain in its new order and move its scan_out buffer beside its last flop
set wire_before 0.0
set wire_after 0.0
set out_buffers [dict create]
for { set chain 0 } { $chain < $order_chains } { incr chain } {
  set before [lindex $chains_before $chain]
  if { ![dict exists $new_orders $chain] } {
    error "Scan order: no new order for chain $chain"
  }
  set after [dict get $new_orders $chain]
  if { [llength $after] != [llength $before] } {
    error "Scan order: chain $chain holds [llength $after] flops in its new order, not [llength $before]"
  }
  if { $::env(TMU_SCAN_ORDER_MEMBERSHIP) eq "stitched" &&
       [lsort [lmap inst $after { $inst getName }]] ne [lsort [lmap inst $before { $inst getName }]] } {
    error "Scan order: chain $chain has other flops in its new order"
  }
  set out_buffer [$order_block findInst "scan_out_buffer_$chain"]
  if { $out_buffer eq "NULL" } {
    error "Scan order: no scan_out_buffer_$chain"
  }
  dict set out_buffers $chain $out_buffer
}

# Stitch each chain in its new order. With each chain's own flops, one chain
# at a time; with leaves given out to chains, a flop may move from one chain
# to another, so every scan input and scan_out buffer comes off its link first.
if { $::env(TMU_SCAN_ORDER_MEMBERSHIP) eq "stitched" } {
  for { set chain 0 } { $chain < $order_chains } { incr chain } {
    set previous [$order_block findNet "scan_in_buffered_$chain"]
    foreach inst [dict get $new_orders $chain] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set input [[dict get $out_buffers $chain] findITerm A]
    $input disconnect
    $input connect $previous
  }
} else {
  foreach chain [dict keys $new_orders] {
    foreach inst [dict get $new_orders $chain] {
      [$inst findITerm SI] disconnect
    }
    [[dict get $out_buffers $chain] findITerm A] disconnect
  }
  for { set chain 0 } { $chain < $order_chains } { incr chain } {
    set previous [$order_block findNet "scan_in_buffered_$chain"]
    foreach inst [dict get $new_orders $chain] {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    [[dict get $out_buffers $chain] findITerm A] connect $previous
  }
}

# Read each chain back, move its scan_out buffer beside its last flop, and report it
set summary [open $::env(TMU_REPORT_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain < $order_chains } { incr chain } {
  set before [lindex $chains_before $chain]
  set after [dict get $new_orders $chain]
  set out_buffer [dict get $out_buffers $chain]
  if { [order_chain_flops $chain] ne $after } {
    error "Scan order: chain $chain does not read back in its new order"
  }
  lassign [[lindex $after end] getLocation] x y
  $out_buffer setLocation $x $y
  set wire_before [expr {$wire_before + [order_wire $chain $before]}]
  set length [order_wire $chain $after]
  set wire_after [expr {$wire_after + $length}]
  set count [llength $after]
  set line [format "chain %2d length %4d %s first %s last %s wire %.0f um" $chain $count \
    [expr {$count % 2 ? "odd" : "even"}] [[lindex $after 0] getName] [[lindex $after end] getName] $length]
  puts "Scan: $line"
  puts $summary $line
}
close $summary
puts [format "Scan order: chains ordered with the clock tree, chain wire %.0f um against %.0f um stitched" \
  $wire_after $wire_before]
