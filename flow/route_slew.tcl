# Slew repair on the finished global route
#
# The stock global route stage repairs slew with the margin SLEW_MARGIN
# right after the first global route, then repairs timing and routes the
# changes again. In route-9 three nets of the placement's buffer trees,
# each about 110 um from a BUFx3 to its loads, read 208 to 272 ps at SS on
# this stage's final global route and 320 to 338 ps after detailed routing
# and extraction, over Liberty's 320 ps. This hook repairs slew once more
# on the final global route, with the tighter margin TMU_POST_GRT_SLEW_MARGIN
# (percent of the limit), and routes the changes again before the stage
# writes its database and guides.

set margin $::env(TMU_POST_GRT_SLEW_MARGIN)
if { ![string is double -strict $margin] || $margin <= 0 || $margin >= 100 } {
  error "Global routing: TMU_POST_GRT_SLEW_MARGIN must be a percentage, not '$margin'"
}
estimate_parasitics -global_routing
repair_design -slew_margin $margin -cap_margin $::env(CAP_MARGIN)

# Repair hold after it
# A repeater on a long wire shortens the wire's delay as well as its slew.
# In the first run with this hook (route-10, stopped), hold at global routing
# went from +18.5 to -7.5 ps at SS and from +4.0 to -10.3 ps at FF.
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_hold_repair.rpt
estimate_parasitics -global_routing
puts "Global routing: slew repaired again with a margin of $margin%, then hold"
