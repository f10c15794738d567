# Global placement setup

# Keep the resizer off the high-fanout data nets
# Timing-driven placement buffers nets at every timing update, and on a net
# such as scan_en, which reaches every scan flop and clock gate, that takes
# hours. These nets are split into trees by location after placement.
# Clock nets are left alone, since the tree builder must be free to split them.
set block [ord::get_db_block]
set ::tmu_held_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} } { continue }
  set loads 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    incr loads
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } { set clocked 1 }
  }
  if { $loads > $::env(TMU_FANOUT_TRIGGER) && !$clocked } {
    $net setDoNotTouch 1
    lappend ::tmu_held_nets [$net getName]
  }
}
puts "Placement: [llength $::tmu_held_nets] high-fanout nets held from the resizer until their trees are built"

# Leave scan_en out of setup at the functional clock
# The flow keeps scan_en free so that the shift paths get hold repair later.
# It switches only in scan shift, whose 10 ns period sign-off times, so the
# 1.111 ns setup paths from it are not real.
set_false_path -setup -from [get_ports scan_en]
