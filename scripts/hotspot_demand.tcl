# Global route demand in the router's hotspot window of a global-routed database
# Usage: TMU_ODB=<grt odb> openroad -exit -no_init -no_splash scripts/hotspot_demand.tcl
# The window is the hotspot of route-5 to route-7 (scripts/hotspot_count.tcl):
# x = 200 to 240 um, y below 42 um. Each net's global route guides are
# clipped to the window, and their lengths summed per layer along the layer's
# direction, in um: the demand that the global router put there. A database
# without guides fails.
if { ![file exists $::env(TMU_ODB)] } {
  error "Hotspot demand: no file $::env(TMU_ODB)"
}
read_db $::env(TMU_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x0 [expr {200 * $dbu}]
set x1 [expr {240 * $dbu}]
set y0 [[$block getDieArea] yMin]
set y1 [expr {42 * $dbu}]
set demand [dict create]
set guides 0
set nets 0
foreach net [$block getNets] {
  set touched 0
  foreach guide [$net getGuides] {
    incr guides
    set box [$guide getBox]
    set lx [expr {max([$box xMin], $x0)}]
    set hx [expr {min([$box xMax], $x1)}]
    set ly [expr {max([$box yMin], $y0)}]
    set hy [expr {min([$box yMax], $y1)}]
    if { $lx >= $hx || $ly >= $hy } { continue }
    set layer [$guide getLayer]
    if { [$layer getDirection] eq "HORIZONTAL" } {
      set length [expr {double($hx - $lx) / $dbu}]
    } else {
      set length [expr {double($hy - $ly) / $dbu}]
    }
    dict set demand [$layer getName] [expr {[dict exists $demand [$layer getName]] ? [dict get $demand [$layer getName]] + $length : $length}]
    set touched 1
  }
  incr nets $touched
}
if { $guides == 0 } {
  error "Hotspot demand: [file tail $::env(TMU_ODB)] holds no global route guides"
}
set total 0.0
set parts {}
foreach layer [lsort [dict keys $demand]] {
  set total [expr {$total + [dict get $demand $layer]}]
  lappend parts [format "%s %.0f" $layer [dict get $demand $layer]]
}
puts [format "Hotspot demand: %d nets, guides %.0f um in the window (%s)" $nets $total [join $parts ", "]]
