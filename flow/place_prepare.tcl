# Global placement setup

# Keep the resizer off the high-fanout data nets
# Timing-driven placement buffers nets at every timing update, and on a net
# such as scan_en, which reaches every scan flop and clock gate, that takes
# hours. These nets are split into trees by location after placement.
set block [ord::get_db_block]
set held 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} } { continue }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { incr loads }
  }
  if { $loads > $::env(TMU_FANOUT_TRIGGER) } {
    $net setDoNotTouch 1
    incr held
  }
}
puts "Placement: $held high-fanout nets held from the resizer until their trees are built"

# Leave scan_en out of setup at the functional clock
# The flow keeps scan_en free so that the shift paths get hold repair later.
# It switches only in scan shift, whose 10 ns period sign-off times, so the
# 1.111 ns setup paths from it are not real.
set_false_path -setup -from [get_ports scan_en]
