# ENAMEL-TMU flow setup

FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
DESIGN_JSON ?= $(FLOW_ROOT)/design.json

# Design
export DESIGN_NAME = enamel_tmu
export PLATFORM = asap7

ifeq ($(wildcard $(DESIGN_JSON)),)
  $(error $(DESIGN_JSON) not found: the flow takes its file list from it)
endif

# Behavioural macro models are for simulation only
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
export VERILOG_FILES = $(addprefix $(FLOW_ROOT)/,$(filter-out rtl/models/%,$(RTL_FILES)))
export VERILOG_INCLUDE_DIRS = $(addprefix $(FLOW_ROOT)/,$(RTL_INCLUDES))
ifneq ($(NUM_ENGINES),)
  export VERILOG_TOP_PARAMS = NUM_ENGINES $(NUM_ENGINES)
endif

# Constraints
# The flow times functional mode with scan_en left free.
export SDC_FILE = $(FLOW_ROOT)/constraints/func.sdc
export TMU_FLOW_SCAN = 1

# Libraries: LVT first, SLVT for repair only
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
MACRO_MASTERS = fakeram_256x64 fakeram7_64x28 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners: SS for setup and hold, FF for hold
# The macros have typical views only, and both corners read them.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Stage settings
include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk

# Cells barred from repair
# The platform bars scan flops and clock gates, which the flow sizes like any
# other cell from the floorplan on, so the flow sets its own list. The platform
# assigns the list after this file, hence the override.
REPAIR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7*
ifeq ($(TMU_STAGE),synth)
  override export DONT_USE_CELLS = $(SYNTH_DONT_USE)
else
  override export DONT_USE_CELLS = $(REPAIR_DONT_USE)
endif
