# Outline from the starting utilization

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization $::env(TMU_UTILIZATION)
set aspect $::env(TMU_ASPECT)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "Outline: cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"

# Keep the die height on the M4 pitch, so that the macro row can sit flush
# with the north edge and every macro pin lands on a track. The core starts
# two rows above the south edge, because pdngen drops the vias of a rail
# that lies on the die edge.
set height_step 0.048
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } { break }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_bottom [expr {2 * $row_height}]

# Find the width of the bank row with its halos
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_row_width [expr {8 * (2.0 * [$bank_master getWidth] / $dbu + $::env(TMU_BANK_CHANNEL))}]
set row_span [expr {$bank_row_width + 2 * $halo_x}]

# Start without halos, then place the macros, cut the rows with the halos and
# size the core again. The height is set in the first two passes, and the width
# is then resized until it holds. A trial outline is never narrower than the
# bank row, so that the halos can be measured even when the rule fails.
set overhead $macro_area
set width 0.0
set height 0.0
set trial_width 0.0
set converged 0
for { set pass 1 } { $pass <= 5 } { incr pass } {
  set core_area [expr {$overhead + $cell_area / $utilization}]
  set new_height $height
  if { $pass <= 2 } {
    set new_height [expr {$height_step * round(sqrt($core_area / $aspect) / $height_step)}]
  }
  set core_top [expr {$core_bottom + $row_height * floor(($new_height - $core_bottom) / $row_height)}]
  set new_width [expr {$site_width * round($core_area / ($core_top - $core_bottom) / $site_width)}]
  if { abs($new_width - $width) < 1.5 * $site_width && $new_height == $height } {
    set converged 1
    break
  }
  set width $new_width
  set height $new_height
  set trial_width [expr {max($width, $site_width * ceil(($row_span + 1.0) / $site_width))}]
  initialize_floorplan -die_area [list 0 0 $trial_width $height] \
    -core_area [list 0 $core_bottom $trial_width $core_top] -site $::env(PLACE_SITE)
  source $::env(MACRO_PLACEMENT_TCL)
  cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
  }
  set overhead [expr {$trial_width * ($core_top - $core_bottom) - $row_area}]
  puts "Outline pass $pass: [format %.3f $width] x [format %.3f $height] um,\
    rows [format %.1f $row_area] um2, macros and halos [format %.1f $overhead] um2"
}
if { !$converged } {
  error "Outline: the width did not settle in five passes"
}

# Replace the derived outline with the frozen one
set derived_width $width
set derived_height $height
lassign $::env(TMU_OUTLINE) width height
set core_top [expr {$core_bottom + $row_height * floor(($height - $core_bottom) / $row_height)}]
set trial_width $width
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_bottom $width $core_top] -site $::env(PLACE_SITE)
source $::env(MACRO_PLACEMENT_TCL)
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set overhead [expr {$width * ($core_top - $core_bottom) - $row_area}]
puts "Outline: this netlist derives [format %.3f $derived_width] x [format %.3f $derived_height] um,\
  and the outline stays frozen at [format %.3f $width] x [format %.3f $height] um"

# Compare the outline with the macro row
puts "Outline: [format %.3f $width] x [format %.3f $height] um, aspect [format %.2f [expr {$width / $height}]],\
  halos [format %.1f [expr {$overhead - $macro_area}]] um2, starting utilization\
  [format %.3f [expr {$cell_area / ($width * ($core_top - $core_bottom) - $overhead)}]]"
puts "Outline: macro row [format %.2f $bank_row_width] um, [format %.2f $row_span] um with its halos,\
  in [format %.3f $width] um"
if { $row_span > $width } {
  error "Outline: the macro row and its halos ([format %.2f $row_span] um) do not fit in the derived\
    width of [format %.3f $width] um"
}
if { $trial_width != $width } {
  error "Outline: the last trial outline ([format %.3f $trial_width] um) differs from the derived one"
}

# Record the figures for the floorplan check
odb::dbDoubleProperty_create $block tmu_synth_cell_area $cell_area
odb::dbDoubleProperty_create $block tmu_freeze_cell_area $::env(TMU_FREEZE_CELL_AREA)
odb::dbDoubleProperty_create $block tmu_utilization $utilization

# Hand the outline to the floorplan step, which sets up the rows again
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 $core_bottom $width $core_top]
