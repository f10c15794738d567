# Count cells, pins and scan-link wire in a window of the routed database
# Usage: TMU_ODB=<odb> TMU_TAG=<name> openroad -exit -no_init -no_splash scripts/hotspot_count.tcl
# The window is the router's hotspot of route-5 to route-7: x = 200 to 240 um, y below 42 um.
# Scan-link wire is the half-perimeter of each net into a scan input (SI).
set db [ord::get_db]
read_db $::env(TMU_ODB)
set block [$db getChip]
set block [$block getBlock]
set dbu [$block getDbUnitsPerMicron]
set x0 [expr {200*$dbu}]; set x1 [expr {240*$dbu}]; set y1 [expr {42*$dbu}]
set n 0; set area 0; set pins 0; set hold 0; set place 0; set clock 0; set flops 0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock] || [string match "*FILL*" [$m getName]] || [string match "TAP*" [$m getName]] || [string match "DECAP*" [$m getName]]} { continue }
  set bb [$inst getBBox]
  set cx [expr {([$bb xMin]+[$bb xMax])/2}]; set cy [expr {([$bb yMin]+[$bb yMax])/2}]
  if {$cx < $x0 || $cx > $x1 || $cy > $y1} { continue }
  incr n
  set area [expr {$area + [$m getWidth]*[$m getHeight]/double($dbu*$dbu)}]
  incr pins [llength [$inst getITerms]]
  set name [$inst getName]
  if {[string match "hold*" $name]} { incr hold }
  if {[string match "place*" $name]} { incr place }
  if {[string match "clk*" $name] || [string match "clock_*" $name] || [string match "delaybuf*" $name]} { incr clock }
  if {[string match "SDF*" [$m getName]]} { incr flops }
}
# scan links: nets driving an SI pin, total HPWL and the part inside the window
set scanwl 0; set scanin 0
foreach inst [$block getInsts] {
  set it [$inst findITerm SI]
  if {$it eq "NULL"} { continue }
  set net [$it getNet]
  if {$net eq "NULL"} { continue }
  set bb [$net getTermBBox]
  set w [expr {([$bb xMax]-[$bb xMin]+[$bb yMax]-[$bb yMin])/double($dbu)}]
  set scanwl [expr {$scanwl+$w}]
  if {[$bb xMax] > $x0 && [$bb xMin] < $x1 && [$bb yMin] < $y1} { set scanin [expr {$scanin+$w}] }
}
puts [format "HOT %s: %d cells (%.0f um2, %.2f of 1680 um2), %d pins, %d hold, %d placement buffers, %d clock cells, %d scan flops; scan link HPWL %.1f mm, %.1f mm touching the window" \
  $::env(TMU_TAG) $n $area [expr {$area/1680.0}] $pins $hold $place $clock $flops [expr {$scanwl/1000}] [expr {$scanin/1000}]]
