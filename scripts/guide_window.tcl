# Route guide area per layer in the router's hotspot window
#
# Environment:
#   TMU_ODB  a database after global routing (build/backend/grt.odb)
# Sums, for every net and for clock nets alone, the area of its global route
# guides inside x = 200 to 240 um, y = 0 to 42 um, per routing layer, and
# counts the nets with a non-default rule. Guides carry no spacing, so a
# non-default rule's wider spacing does not show here.
# Usage: openroad -exit -no_splash -no_init scripts/guide_window.tcl

read_db $::env(TMU_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wx1 [expr {200 * $dbu}]
set wx2 [expr {240 * $dbu}]
set wy1 0
set wy2 [expr {42 * $dbu}]
set all [dict create]
set clock [dict create]
set ruled 0
set guides 0
foreach layer {M2 M3 M4 M5 M6 M7} {
  dict set all $layer 0.0
  dict set clock $layer 0.0
}
foreach net [$block getNets] {
  set is_clock [expr {[$net getSigType] eq "CLOCK"}]
  if { [$net getNonDefaultRule] ne "NULL" } { incr ruled }
  foreach guide [$net getGuides] {
    incr guides
    set box [$guide getBox]
    set x1 [expr {max([$box xMin], $wx1)}]
    set x2 [expr {min([$box xMax], $wx2)}]
    set y1 [expr {max([$box yMin], $wy1)}]
    set y2 [expr {min([$box yMax], $wy2)}]
    if { $x2 <= $x1 || $y2 <= $y1 } { continue }
    set layer [[$guide getLayer] getName]
    if { ![dict exists $all $layer] } { continue }
    set area [expr {double($x2 - $x1) * ($y2 - $y1) / ($dbu * $dbu)}]
    dict set all $layer [expr {[dict get $all $layer] + $area}]
    if { $is_clock } { dict set clock $layer [expr {[dict get $clock $layer] + $area}] }
  }
}
if { $guides == 0 } {
  error "Guide window: the database holds no route guides"
}
puts "Guide window: $ruled nets with a non-default rule, $guides guides"
foreach layer {M2 M3 M4 M5 M6 M7} {
  puts [format "Guide window: %s all nets %.0f um2, clock nets %.0f um2" $layer [dict get $all $layer] [dict get $clock $layer]]
}
