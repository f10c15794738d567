# Rows and taps

# Cut the rows by the macro halos and place the taps
# The endcaps are tap cells too, so that the short rows of the bank channels
# and beside the macro row also hold a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Fail on any row that ends up without a tap
set block [ord::get_db_block]
set taps_by_row {}
set taps 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_WELLTAP" } { continue }
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [$box xMin]
  incr taps
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if { [dict exists $taps_by_row [$box yMin]] } {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set found 1
        break
      }
    }
  }
  if { !$found } {
    incr bare
  }
}
if { $bare > 0 } {
  error "Taps: $bare rows have no tap"
}
puts "Taps: $taps in [llength [$block getRows]] rows"
