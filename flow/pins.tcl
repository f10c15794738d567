# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Collect the ports of a group in bit order, and fail on a pattern that matches nothing
proc ports_matching { args } {
  set names {}
  foreach pattern $args {
    set found [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      if { ![string match $pattern [$bterm getName]] } { continue }
      $bterm getName
    }]]
    if { [llength $found] == 0 } {
      error "Pins: no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# Spread pins evenly over one stretch of an edge, each on a track of its layer
# The layers alternate from pin to pin. North and south pins sit on vertical
# layers, west and east pins on horizontal ones.
proc spread_pins { names edge from to layers } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    if { $edge in {north south} } {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set want [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set track [expr {$origin + $pitch * round(double($want - $origin) / $pitch)}]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set length [expr {4.0 * $pitch / $dbu}]
    set at [expr {double($track) / $dbu}]
    switch $edge {
      north { set location [list $at [expr {double([$die yMax]) / $dbu}]]; set size [list $width $length] }
      south { set location [list $at [expr {double([$die yMin]) / $dbu}]]; set size [list $width $length] }
      west { set location [list [expr {double([$die xMin]) / $dbu}] $at]; set size [list $length $width] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $at]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  puts [format "Pins: %3d on the %s edge from %.2f to %.2f um on %s" [llength $names] $edge $from $to $layers]
  return $names
}

set placed_pins {}

# Find the bank macros that bound the header pins and the middle of the strip
set bank_edges {}
set band_top $die_height
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } { continue }
  if { ![regexp {bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank] } { continue }
  set box [$inst getBBox]
  dict lappend bank_edges $bank [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
  set band_top [expr {min($band_top, double([$box yMin]) / $dbu)}]
}
foreach bank {3 4} {
  if { ![dict exists $bank_edges $bank] || [llength [dict get $bank_edges $bank]] != 4 } {
    error "Pins: the key and link macros of bank $bank are not placed"
  }
}
set header_from [tcl::mathfunc::min {*}[dict get $bank_edges 3]]
set header_to [tcl::mathfunc::max {*}[dict get $bank_edges 4]]
set middle [tcl::mathfunc::max {*}[dict get $bank_edges 3]]

# Spread the headers over banks 3 and 4 on the north edge
lappend placed_pins {*}[spread_pins [ports_matching hdr_valid hdr_data* hdr_ready] north $header_from $header_to {M7}]

# Spread commands west of the middle, clock and reset at the middle and
# completions east of it, over the middle third of the south edge
set third [expr {$die_width / 3}]
lappend placed_pins {*}[spread_pins [ports_matching cmd_valid cmd_data* cmd_ready] south $third [expr {$middle - 2.0}] {M7}]
lappend placed_pins {*}[spread_pins [ports_matching clk rst_n] south [expr {$middle - 2.0}] [expr {$middle + 2.0}] {M7}]
lappend placed_pins {*}[spread_pins [ports_matching cpl_valid cpl_data* cpl_ready] south [expr {$middle + 2.0}] [expr {2 * $third}] {M7}]

# Spread the register port along the south band on the west edge
lappend placed_pins {*}[spread_pins [ports_matching reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* reg_irq] \
  west 2.0 [expr {$band_top - 2.0}] {M4 M6}]

# Spread the scan ports along the south band on the east edge
lappend placed_pins {*}[spread_pins [ports_matching scan_en scan_in* scan_out*] east 2.0 [expr {$band_top - 2.0}] {M4 M6}]

# Fail on any port left without a pin
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  if { [$bterm getName] ni $placed_pins } {
    error "Pins: port [$bterm getName] belongs to no pin group"
  }
}
puts "Pins: [llength $placed_pins] placed"
