# Slew at every pin of the clock tree, at one corner and in one mode
#
# Environment:
#   TMU_ODB     routed database
#   TMU_SPEF    its extracted wires
#   TMU_CORNER  SS, TT or FF
#   TMU_SDC     the mode's constraints
#   TMU_LIMIT   slew limit in ps, or none to report only
#   TMU_REPORT  report file
# The run fails on any pin over the limit, on a tree pin without a slew, and
# on a tree with no sinks.

set odb_file $::env(TMU_ODB)
set spef_file $::env(TMU_SPEF)
set corner $::env(TMU_CORNER)
set sdc_file $::env(TMU_SDC)
set limit $::env(TMU_LIMIT)
set report_file $::env(TMU_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read one corner's cells and the macros
# The macros have typical views only, and every corner reads them.
if { $limit ne "none" && ![string is double -strict $limit] } {
  puts "Clock slew: FAIL, limit $limit is not a number"
  exit 1
}
if { $corner ni {SS TT FF} } {
  puts "Clock slew: FAIL, unknown corner $corner"
  exit 1
}
foreach vt {LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set name $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
    if { ![file exists $name] } {
      set name $name.gz
    }
    read_liberty $name
  }
}
foreach macro {fakeram_256x64 fakeram7_64x28 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $odb_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Collect the clock tree from the clock port
# The tree passes buffers, inverters and clock gates and ends at every other
# cell's clock input.
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set tree_pins {}
set sinks 0
set pending [list $root]
set seen [dict create]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [dict exists $seen [$net getName]] } { continue }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend tree_pins $pin
    if { ![$iterm isInputSignal] } { continue }
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|ICG)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    } else {
      incr sinks
    }
  }
}
if { $sinks == 0 } {
  puts "Clock slew: FAIL, no clock sinks found from the clock port"
  exit 1
}

# Read the worst slew at each tree pin, and group the misses by driver
set over {}
set worst_pin ""
set worst -1.0
set missing 0
foreach pin $tree_pins {
  set slew [get_property [get_pins $pin] slew_max]
  if { $slew eq "" } {
    incr missing
    continue
  }
  # The property is in the constraints' time unit, ps on this kit
  set ps $slew
  if { $ps > $worst } {
    set worst $ps
    set worst_pin $pin
  }
  if { $limit ne "none" && $ps > $limit } {
    lappend over [list $pin $ps]
  }
}

set file [open $report_file w]
puts $file [format "Clock slew at %s with %s: %d tree pins, %d sinks, worst %.1f ps at %s, limit %s ps, %d over" \
  $corner [file tail $sdc_file] [llength $tree_pins] $sinks $worst $worst_pin $limit [llength $over]]
foreach entry [lsort -real -decreasing -index 1 $over] {
  puts $file [format "  %.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
close $file
puts [format "Clock slew at %s with %s: %d tree pins, %d sinks, worst %.1f ps at %s, %d over a limit of %s ps" \
  $corner [file tail $sdc_file] [llength $tree_pins] $sinks $worst $worst_pin [llength $over] $limit]
if { $missing > 0 } {
  puts "Clock slew: FAIL, $missing tree pins have no slew"
  exit 1
}
if { [llength $over] > 0 } {
  puts "Clock slew: FAIL"
  exit 1
}
puts "Clock slew: PASS"
