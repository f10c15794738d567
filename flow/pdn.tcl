# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the bank channels by query
# The M5 pitch is close to a seventh of the bank pitch, so that one pair
# stands in every channel and feeds the rails of its short rows.
set keys {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } { continue }
  if { [regexp {bank\\?\[([0-9]+)\\?\].*key} [$inst getName] -> bank] } {
    dict set keys $bank [expr {double([[$inst getBBox] xMax]) / $dbu}]
  }
}
if { [dict size $keys] != 8 } {
  error "Grid: found [dict size $keys] bank key macros, expected 8"
}
set channel_0 [expr {[dict get $keys 0] + $::env(TMU_BANK_CHANNEL) / 2}]
set bank_pitch [expr {[dict get $keys 1] - [dict get $keys 0]}]
set m5_pitch 5.616
set m5_width 0.12
set m5_spacing 0.072
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set drift [expr {$bank_pitch - 7 * $m5_pitch}]
set m5_start [expr {$channel_0 + 3.5 * $drift - $m5_pair / 2}]
set m5_offset [expr {$m5_start - $m5_pitch * floor(($m5_start - 1.0) / $m5_pitch)}]
puts [format "Grid: M5 pairs every %.3f um from %.3f um, channel 0 at %.3f um" $m5_pitch $m5_offset $channel_0]

# Draw the core grid: rails, M5 straps, and the M8 and M9 mesh whose M9
# straps are the block's supply pins
# The M5 straps reach the die edges to hold the vias of the outermost rails.
# The mesh keeps 4 um from the die edges, so that the signal pins on M4, M6
# and M7 meet no supply metal.
# The M8 straps are 0.6 um wide: the M6 landing pads of the M5-to-M8 via stacks
# take the strap's width, and M6 may be at most 0.64 um wide across its
# direction (route-4 drew 1.19 um pads under 1.2 um straps). Twice as many
# straps keep the M8 metal of the old grid. Their offset puts a VDD and a VSS
# strap across the bin-table macros (y = 26.3 to 32.3 um) and three pairs
# across the window regfiles, whose drop route-4 measured as the block's worst.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 1.0 -pitch 10.0 -offset 8.0 -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 20.0 -offset 4.0 -snap_to_grid

# Join the rails to the mesh by via stacks
# The cut pitches keep the V5 to V8 arrays apart as the deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the M4 supply pins of every macro to the M5 straps over it
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64}
add_pdn_connect -grid macros -layers {M4 M5}

# Feed the bin tables and window regfiles by M5 straps at a quarter of the core
# pitch, joined to the M8 straps that cross them
# These macros draw 3.6 to 6.0 mW each through the few core M5 straps over
# them: 5.5% drop on VSS at the bin tables in route-4, against 3%.
define_pdn_grid -name small_macros -voltage_domains CORE -macro \
  -cells {fakeram7_64x28 fakeregfile_128x64}
add_pdn_stripe -grid small_macros -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch [expr {$m5_pitch / 4}] -offset 0.5 -snap_to_grid
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M8} -cut_pitch {0.114 0.114}
