# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set bank_channel $::env(TMU_BANK_CHANNEL)

# Find the instances of one master, and fail on any other count
proc macros_of { master count } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend found $inst
    }
  }
  if { [llength $found] != $count } {
    error "Macros: found [llength $found] instances of $master, expected $count"
  }
  return $found
}

# Pick the one instance whose name matches, and fail on none or several
proc macro_named { insts pattern } {
  set found {}
  foreach inst $insts {
    if { [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "Macros: [llength $found] instances match $pattern, expected 1"
  }
  return [lindex $found 0]
}

# Place at a lower-left corner in microns and fix there
proc place_macro_at { inst x y orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macros: %-40s %-4s (%.3f %.3f) (%.3f %.3f)" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Place the bank row flush with the north edge
# Key macros are mirrored so that the key and link pins of a bank face each
# other across the channel, and neighbouring banks abut on their pinless sides.
set bank_macros [macros_of fakeram_256x64 16]
set bank_master [[lindex $bank_macros 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_pitch [expr {2 * $bank_width + $bank_channel}]
set bank_row_width [expr {8 * $bank_pitch}]
set bank_origin_x [expr {round(($die_width - $bank_row_width) / 2 * 1000) / 1000.0}]
set bank_y [expr {$die_height - $bank_height}]
for { set bank 0 } { $bank < 8 } { incr bank } {
  set x [expr {$bank_origin_x + $bank * $bank_pitch}]
  set key [macro_named $bank_macros [format {bank\\?\[%d\\?\].*key} $bank]]
  set link [macro_named $bank_macros [format {bank\\?\[%d\\?\].*link} $bank]]
  place_macro_at $key $x $bank_y MY
  place_macro_at $link [expr {$x + $bank_width + $bank_channel}] $bank_y R0
}

# Find the middle of the strip, between banks 3 and 4
set middle [expr {$bank_origin_x + 4 * $bank_pitch}]

# Place the bin tables at the middle of the south band, pins facing each other
# They sit 10 um below the bank row, which leaves rows for the header ingress.
set bin_macros [macros_of fakeram7_64x28 2]
set bin_master [[lindex $bin_macros 0] getMaster]
set bin_width [expr {double([$bin_master getWidth]) / $dbu}]
set bin_height [expr {double([$bin_master getHeight]) / $dbu}]
set bin_gap 6.0
set bin_y [expr {0.048 * round(($bank_y - 10.0 - $bin_height) / 0.048)}]
place_macro_at [macro_named $bin_macros {bin_a}] [expr {$middle - $bin_gap / 2 - $bin_width}] $bin_y MY
place_macro_at [macro_named $bin_macros {bin_b}] [expr {$middle + $bin_gap / 2}] $bin_y R0

# Place the completion window on the south edge under the east end of the row
# Standing in the middle of the band, the regfiles blocked M1 to M4 where the
# bank buses of the whole east half cross, and global routing overflowed there.
set window_macros [macros_of fakeregfile_128x64 2]
set window_master [[lindex $window_macros 0] getMaster]
set window_width [expr {double([$window_master getWidth]) / $dbu}]
set window_gap 8.0
set window_x [expr {$bank_origin_x + $bank_row_width - 2 * $window_width - $window_gap}]
place_macro_at [macro_named $window_macros {window_lo}] $window_x 0 MY
place_macro_at [macro_named $window_macros {window_hi}] [expr {$window_x + $window_width + $window_gap}] 0 R0
