# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_REPEATABLE_BUILD = 1

# Map registers to DFFHQN, whose scan twin replaces it, and logic to LVT
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* *_ASAP7_75t_SL
