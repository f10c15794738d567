# Clock tree preparation

# Estimate clock wires on M5
# The platform estimates clock wires at 51 mohm/um and M5 has 19, so the stock
# figure makes the builder insert more buffers than the routed tree needs.
set_wire_rc -clock -layer M5

# Detach every macro clock pin from the clock net
# The builder would give the 20 macros a tree of their own, with its own
# insertion delay. The hook after the tree taps them from the register tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::tmu_macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne $clock_net } { continue }
    lappend ::tmu_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if { [llength $::tmu_macro_clocks] != 22 } {
  error "Clock tree: found [llength $::tmu_macro_clocks] macro clock pins, expected 22"
}
puts "Clock tree: [llength $::tmu_macro_clocks] macro clock pins detached until the tree is built"
