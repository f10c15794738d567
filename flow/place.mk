# Placement settings

# Timing-driven global placement, then buffer trees for high-fanout nets
# Driven by wirelength alone, the placer pushed the dispatch lock bits and the
# bin-table valid bits 80 to 120 um west of the bin tables, and the dispatch
# loop missed by 893 ps before repair. The high-fanout nets are held from the
# resizer during placement, which otherwise spends hours on scan_en.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_prepare.tcl
export TMU_FANOUT_TRIGGER = 200
export TMU_MAX_FANOUT = 24
export TMU_FANOUT_BUFFER = BUFx4_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/fanout.tcl

# Setup repair after detailed placement, hold repair after the clock tree
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
