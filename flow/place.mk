# Placement settings

# Wirelength-driven global placement, then buffer trees for high-fanout nets
# The placer's own timing mode runs the resizer on scan_en for hours.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TMU_FANOUT_TRIGGER = 200
export TMU_MAX_FANOUT = 24
export TMU_FANOUT_BUFFER = BUFx4_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/fanout.tcl

# Setup repair after detailed placement, hold repair after the clock tree
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
