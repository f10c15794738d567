# Scan chain stitching

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TMU_SCAN_INPUT) 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set report_dir $::env(TMU_REPORT_DIR)

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  error "Scan: only $flop_count scan flops found"
}
puts "Scan: $flop_count scan flops on $chain_count chains"

# Cut the block into bands of equal flop count, from south to north
# Each chain takes one band. It runs west along the south half of its band
# and back east along the north half, so that both of its ends lie at the east
# edge beside its ports and no link of the chain crosses the die. Chains that
# ended in slabs west of the middle drove their scan_out over up to 320 um.
set by_y [lsort -integer -increasing -index 2 $flops]
set bands {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  lappend bands [lrange $by_y $start [expr {$start + $size - 1}]]
  incr start $size
}

# Order a half band as a serpentine over columns of 2.7 um
# Columns run westward or eastward, and the flops inside a column alternate
# north and south, which keeps each link short in the bank channels too.
set column [expr {round(2.7 * $dbu)}]
proc serpentine { flops column westward } {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $column}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if { $westward } {
    set keys [lreverse $keys]
  }
  set order {}
  set northward 1
  foreach key $keys {
    set sorted [lsort -integer -index 2 [dict get $columns $key]]
    if { !$northward } {
      set sorted [lreverse $sorted]
    }
    foreach flop $sorted {
      lappend order [lindex $flop 0]
    }
    set northward [expr {!$northward}]
  }
  return $order
}

set chains {}
foreach band $bands {
  set half [expr {[llength $band] / 2}]
  set out [serpentine [lrange $band 0 [expr {$half - 1}]] $column 1]
  set back [serpentine [lrange $band $half end] $column 0]
  lappend chains [concat $out $back]
}

# Find the net of a port, and fail if the port is missing
proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    error "Scan: no port $name"
  }
  return [$bterm getNet]
}

# Stitch each chain from scan_in to scan_out
# A buffer at the scan_in pin drives the first flop. The tie cell that held
# scan_out low is removed, and a buffer next to the last flop drives the port.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set summary [open $report_dir/scan_chains.txt w]
set wire_total 0.0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]
  set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set previous_x [[$block getDieArea] xMax]
  set previous_y [$pin_box yMin]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation [expr {$previous_x - 2 * $dbu}] $previous_y
  $buffer setPlacementStatus PLACED
  set length 0.0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set length [expr {$length + double(abs($x - $previous_x) + abs($y - $previous_y)) / $dbu}]
    set previous_x $x
    set previous_y $y
  }

  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if { ![string match TIELO* [[$tie getMaster] getName]] } {
      error "Scan: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation $previous_x $previous_y
  $buffer setPlacementStatus PLACED

  set length [expr {$length + double(abs([[$block getDieArea] xMax] - $previous_x)) / $dbu}]
  set wire_total [expr {$wire_total + $length}]
  set count [llength $order]
  set parity [expr {$count % 2 ? "odd" : "even"}]
  set line [format "chain %2d length %4d %s first %s last %s wire %.0f um" $chain $count $parity \
    [[lindex $order 0] getName] [[lindex $order end] getName] $length]
  puts "Scan: $line"
  puts $summary $line
}
close $summary
puts [format "Scan: %d flops stitched, about %.0f um of chain wire" $flop_count $wire_total]

# Check that every SI left its own QN
set looped 0
foreach flop $flops {
  set inst [lindex $flop 0]
  if { [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet] } {
    incr looped
  }
}
if { $looped > 0 } {
  error "Scan: $looped flops still shift their own output"
}

# Legalize the port buffers and tie the new cells to the grid
global_connect
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
write_verilog $::env(TMU_SCAN_NETLIST)
puts "Scan: wrote 3_place.odb and [file tail $::env(TMU_SCAN_NETLIST)]"
