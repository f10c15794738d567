# ENAMEL-TMU implementation flow

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD := $(FLOW_ROOT)/build/flow
FLOW_WORK := $(FLOW_BUILD)/orfs
FLOW_KEYS := $(FLOW_BUILD)/keys
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/enamel_tmu/base
FLOW_DESIGN ?= $(FLOW_ROOT)/design.json

# Eight threads for every tool run, so that runs repeat exactly
FLOW_THREADS := 8

ORFS = cd $(FLOW_WORK) && env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory \
  --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  DESIGN_JSON=$(FLOW_DESIGN) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
  $(if $(NUM_ENGINES),NUM_ENGINES=$(NUM_ENGINES))

# Files each stage reads
FLOW_RTL = $(FLOW_DESIGN) $(addprefix $(FLOW_ROOT)/,$(shell python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN) 2>/dev/null))
FLOW_SETUP = $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/constraints/func.sdc
SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_SETUP) $(addprefix $(FLOW_ROOT)/flow/,synth.mk synth.tcl scan_map.v)
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.v $(FLOW_SETUP) \
  $(addprefix $(FLOW_ROOT)/flow/,floorplan.mk outline.tcl macros.tcl pins.tcl tapcell.tcl pdn.tcl pdn_pins.tcl)
PLACE_INPUTS = $(FLOW_BUILD)/floorplan.odb $(FLOW_SETUP) $(FLOW_ROOT)/constraints/scan_shift.sdc \
  $(addprefix $(FLOW_ROOT)/flow/,place.mk place_prepare.tcl fanout.tcl place_repair.tcl place_checks.tcl sdc_names.tcl)

# Write a stage key from the content of its inputs, touching it only on a change
# A stage then restarts when the content of its inputs changed, and not when
# only their dates did.
define stage_key
	@mkdir -p $(FLOW_KEYS)
	@for file in $(2); do test -f $$file || { echo "Flow: missing input $$file"; exit 1; }; done
	@{ sha256sum $(2) | sed 's|$(FLOW_ROOT)/||'; echo "$(3)"; } | sha256sum > $(FLOW_KEYS)/$(1).new
	@if cmp -s $(FLOW_KEYS)/$(1).new $(FLOW_KEYS)/$(1).key; then rm $(FLOW_KEYS)/$(1).new; \
	  else mv $(FLOW_KEYS)/$(1).new $(FLOW_KEYS)/$(1).key; echo "Flow: $(1) inputs changed"; fi
endef

.PHONY: synth floorplan place check_floorplan check_floorplan_fails placement_digest flow_units flow_clean FORCE
FORCE:

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/placed.odb

# Synthesis
$(FLOW_KEYS)/synth.key: FORCE
	$(call stage_key,synth,$(SYNTH_INPUTS),engines=$(NUM_ENGINES) $(shell yosys -V))

$(FLOW_BUILD)/synth.v: $(FLOW_KEYS)/synth.key
	@mkdir -p $(FLOW_WORK) $(FLOW_REPORTS)
	@echo "Flow: synthesis"
	rm -f $@
	$(ORFS) TMU_STAGE=synth do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_WORK)/reports/asap7/enamel_tmu/base/synth_stat.txt $(FLOW_REPORTS)/synth_stat.txt
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

# Floorplan: outline, pins, macros, taps and grid
$(FLOW_KEYS)/floorplan.key: $(FLOW_BUILD)/synth.v FORCE
	$(call stage_key,floorplan,$(FLOORPLAN_INPUTS),$(shell openroad -version))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_KEYS)/floorplan.key
	@echo "Flow: floorplan"
	rm -f $@
	$(ORFS) do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

# Placement, then the checks that gate it
$(FLOW_KEYS)/place.key: $(FLOW_BUILD)/floorplan.odb FORCE
	$(call stage_key,place,$(PLACE_INPUTS),$(shell openroad -version))

$(FLOW_BUILD)/placed.odb: $(FLOW_KEYS)/place.key
	@echo "Flow: placement"
	rm -f $@
	$(ORFS) do-place
	@mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/place_checks.tcl RUN_LOG_NAME_STEM=3_checks \
	  TMU_REPORT_DIR=$(FLOW_REPORTS) TMU_CHECK_ODB=3_place.odb
	for sdc in func scan_shift; do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/sdc_names.tcl RUN_LOG_NAME_STEM=3_sdc_$$sdc \
	    TMU_SDC=$(FLOW_ROOT)/constraints/$$sdc.sdc TMU_FLOW_SCAN=0 || exit 1; \
	done
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_BUILD)/placed.sdc
	cp $(FLOW_RESULTS)/3_place.odb $@

# Floorplan and scan targets on the placed design
# Every placed instance and net, and their digest, to compare two placements
placement_digest: $(FLOW_BUILD)/placed.odb
	mkdir -p $(FLOW_BUILD)/reports
	cd $(FLOW_ROOT) && TMU_ODB=$< TMU_DUMP=$(FLOW_BUILD)/reports/placed_digest.txt \
	  openroad -exit -no_splash -threads 1 scripts/placement_digest.tcl
	cd $(FLOW_BUILD)/reports && sha256sum placed_digest.txt

check_floorplan: $(FLOW_BUILD)/placed.odb
	cd $(FLOW_ROOT) && TMU_ODB=$< openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# The same check must fail once the header pins sit on the west edge
check_floorplan_fails: $(FLOW_BUILD)/placed.odb
	cd $(FLOW_ROOT) && if TMU_ODB=$< TMU_MOVE_PINS="hdr west" openroad -exit -no_splash \
	  -threads $(FLOW_THREADS) scripts/check_floorplan.tcl; then \
	  echo "Floorplan check: passed with the header pins on the west edge"; exit 1; \
	else echo "Floorplan check: failed on the moved header pins, as it must"; fi

# Cell count per unit, from a synthesis that keeps every module
flow_units:
	@mkdir -p $(FLOW_WORK) $(FLOW_REPORTS)
	$(ORFS) TMU_STAGE=synth FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  SYNTH_SCRIPT=$(FLOW_HOME)/scripts/synth.tcl do-yosys-canonicalize do-yosys
	cp $(FLOW_WORK)/reports/asap7/enamel_tmu/units/synth_stat.txt $(FLOW_REPORTS)/synth_units.txt
	awk '/^=== /{unit=$$2} / cells$$/{print unit, $$1}' $(FLOW_REPORTS)/synth_units.txt

flow_clean:
	rm -rf $(FLOW_WORK) $(FLOW_KEYS) $(FLOW_REPORTS) $(FLOW_BUILD)/synth.v \
	  $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/placed.sdc
