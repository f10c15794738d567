# The nets that the detailed route's markers name, with their drivers
#
# Environment:
#   TMU_ODB  routed database (build/backend/route.odb, before fill)
#   TMU_DRC  the detailed route's marker report (build/backend/route_drc.rpt)
# Prints one line per named signal or clock net (its type, pin count,
# non-default rule and driver), the count of markers that name a clock net
# with a non-default rule, and the count of clock nets that carry one.
# Usage: openroad -exit -no_splash -no_init scripts/marker_nets.tcl

read_db $::env(TMU_ODB)
source [file join [file dirname [file normalize [info script]]] .. flow eco_clean.tcl]
set markers [tmu_read_markers $::env(TMU_DRC)]
set block [ord::get_db_block]

set seen [dict create]
set clock_markers 0
foreach marker $markers {
  set names_clock 0
  foreach name [dict get $marker nets] {
    set net [tmu_find_net $name]
    if { $net eq "NULL" } {
      error "Marker nets: the block holds no net $name"
    }
    if { [$net getSigType] in {POWER GROUND} } { continue }
    set ndr [$net getNonDefaultRule]
    if { [$net getSigType] eq "CLOCK" && $ndr ne "NULL" } { set names_clock 1 }
    if { [dict exists $seen $name] } { continue }
    dict set seen $name 1
    set driver "none"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
      }
    }
    puts [format "Marker nets: %s %s, %d pins, rule %s, driver %s; %s on %s" $name [$net getSigType] \
      [llength [$net getITerms]] [expr {$ndr eq "NULL" ? "default" : [$ndr getName]}] $driver \
      [dict get $marker type] [dict get $marker layer]]
  }
  incr clock_markers $names_clock
}
set clock_nets 0
set ruled 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } { continue }
  incr clock_nets
  if { [$net getNonDefaultRule] ne "NULL" } { incr ruled }
}
puts "Marker nets: $clock_markers of [llength $markers] markers name a clock net with a non-default rule;\
 $ruled of $clock_nets clock nets carry one"
