# Floorplan settings

# Outline: 50% of the area left after macros and halos, 4:1 strip
export TMU_UTILIZATION = 0.50
export TMU_ASPECT = 4

# Outline frozen at RTL freeze (commit 2bd3e0b), where the synthesized cells
# took 7,538.6 um2. A later RTL keeps it and only reports its own derivation.
export TMU_OUTLINE = 339.66 84.288
export TMU_FREEZE_CELL_AREA = 7538.6
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl

# Macro halos, drawn as row cuts around every macro
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export TMU_BANK_CHANNEL = 6.0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# Pins are placed with the outline
# Named as a footprint script, they are kept at placement instead of placed again.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl

export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_pins.tcl

# Signals on M1 to M7, supplies on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Drop the synthesis buffers before any timing repair, which waits for placement
export REMOVE_ABC_BUFFERS = 1
