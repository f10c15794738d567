# ENAMEL-TMU hand-off views

VIEWS_DIR ?= $(BACKEND_ROOT)/build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_ODB ?= $(SIGNED_RESULTS)/6_final.odb
VIEWS_SCRIPTS := $(BACKEND_ROOT)/flow
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Two threads on two fixed cores
VIEWS_THREADS ?= 2
VIEWS_CPUS ?= 0-1
VIEWS_OPENROAD = taskset -c $(VIEWS_CPUS) openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)

# Cell libraries of a corner, LVT and SLVT, and the typical macro views
VIEWS_CELL_LIBS := AO_VT_CORNER_nldm_211120.lib.gz INVBUF_VT_CORNER_nldm_220122.lib.gz \
  OA_VT_CORNER_nldm_211120.lib.gz SEQ_VT_CORNER_nldm_220123.lib SIMPLE_VT_CORNER_nldm_211120.lib.gz
views_liberty = $(foreach vt,LVT SLVT,$(foreach lib,$(VIEWS_CELL_LIBS), \
  $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(subst CORNER,$(1),$(subst VT,$(vt),$(lib))))) \
  $(foreach macro,fakeram_256x64 fakeram7_64x28 fakeregfile_128x64,$(VIEWS_PLATFORM)/lib/NLDM/$(macro).lib)
VIEWS_LIBERTY_slow := $(strip $(call views_liberty,SS))
VIEWS_LIBERTY_fast := $(strip $(call views_liberty,FF))

# Parasitics: extract from the routed database, or estimate from placement
# Only a trial on an unrouted database takes placement, and its views must not
# be handed off.
VIEWS_PARASITICS ?= extract
VIEWS_RCX_RULES := $(VIEWS_PLATFORM)/rcx_patterns.rules

# Run one session, keep its log, and print its progress lines
# $(1) log name, $(2) script, $(3) settings
define views_session
	@mkdir -p $(VIEWS_WORK)
	@echo "Views: $(1)"
	@cd $(VIEWS_WORK) && $(3) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/$(2) > $(1).log 2>&1 || \
	  { tail -n 20 $(1).log; echo "Views: $(1) failed, see $(VIEWS_WORK)/$(1).log"; exit 1; }
	@grep '^Views' $(VIEWS_WORK)/$(1).log
endef

VIEWS := $(addprefix $(VIEWS_DIR)/enamel_tmu,.gds .lef .v _slow.spef _fast.spef _slow.lib _fast.lib .sdc _scan_shift.sdc)

# Constraints, reports and pin lists of the hand-off
include $(BACKEND_ROOT)/flow/views_sdc.mk
include $(BACKEND_ROOT)/flow/views_reports.mk
include $(BACKEND_ROOT)/flow/views_pins.mk

.PHONY: views views_check views_check_fails views_clean views_force
views_force:

views: $(VIEWS) $(VIEWS_EXTRA)

# Layout, from the final database's GDS
$(VIEWS_DIR)/enamel_tmu.gds: $(VIEWS_ODB)
	@mkdir -p $(@D)
	cp $(SIGNED_RESULTS)/6_final.gds $@

# Abstract and netlist
$(VIEWS_DIR)/enamel_tmu.lef: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/views_lef.tcl
	$(call views_session,lef,views_lef.tcl,TMU_ODB=$(VIEWS_ODB) TMU_LEF=$@)

$(VIEWS_DIR)/enamel_tmu.v: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/views_netlist.tcl
	$(call views_session,netlist,views_netlist.tcl,TMU_ODB=$(VIEWS_ODB) TMU_NETLIST=$@)

# Record the parasitics method, touching the record only on a change
$(VIEWS_WORK)/parasitics.txt: views_force
	@mkdir -p $(@D)
	@echo $(VIEWS_PARASITICS) | cmp -s - $@ || echo $(VIEWS_PARASITICS) > $@

# Parasitics at SS and FF
$(VIEWS_DIR)/enamel_tmu_slow.spef $(VIEWS_DIR)/enamel_tmu_fast.spef: $(VIEWS_DIR)/enamel_tmu_%.spef: \
  $(VIEWS_ODB) $(VIEWS_WORK)/parasitics.txt $(VIEWS_SCRIPTS)/views_spef.tcl
	$(call views_session,spef_$*,views_spef.tcl,TMU_ODB=$(VIEWS_ODB) TMU_SPEF=$@ \
	  TMU_LIBERTY="$(VIEWS_LIBERTY_$*)" TMU_PARASITICS=$(VIEWS_PARASITICS) \
	  TMU_RCX_RULES=$(VIEWS_RCX_RULES) TMU_RC_SETUP=$(VIEWS_PLATFORM)/setRC.tcl)

# Model constraints: the functional SDC without a driving cell on clk
# write_timing_model adds the driving cell of the clock port into every arc,
# while the chip drives clk from its own tree. Every driving cell line must
# therefore end in [all_inputs -no_clocks] once the copy is made.
$(VIEWS_DIR)/enamel_tmu_model.sdc: $(BACKEND_ROOT)/constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /s/\[all_inputs\]$$/[all_inputs -no_clocks]/' $< > $@.new
	@grep -q '^set_driving_cell ' $@.new || { echo "Views: no driving cell in $<"; rm $@.new; exit 1; }
	@if grep '^set_driving_cell ' $@.new | grep -qv -e '-no_clocks\]$$'; then \
	  echo "Views: a driving cell line of $< may reach clk"; rm $@.new; exit 1; fi
	mv $@.new $@

# Timing models at SS and FF, each in a session of its own
# scan_en is left free, as in the implementation flow, so that it keeps its
# setup and hold arcs for scan shift. Held low, it would have none.
$(VIEWS_DIR)/enamel_tmu_slow.lib $(VIEWS_DIR)/enamel_tmu_fast.lib: $(VIEWS_DIR)/enamel_tmu_%.lib: \
  $(VIEWS_ODB) $(VIEWS_DIR)/enamel_tmu_%.spef $(VIEWS_DIR)/enamel_tmu_model.sdc $(VIEWS_SCRIPTS)/views_lib.tcl
	$(call views_session,lib_$*,views_lib.tcl,TMU_ODB=$(VIEWS_ODB) TMU_CORNER=$* TMU_LIB=$@ \
	  TMU_SPEF=$(VIEWS_DIR)/enamel_tmu_$*.spef TMU_SDC=$(VIEWS_DIR)/enamel_tmu_model.sdc \
	  TMU_LIBERTY="$(VIEWS_LIBERTY_$*)" TMU_FLOW_SCAN=1)

# Every port of the database in the LEF and in both models
VIEWS_MODELS = $(VIEWS_DIR)/enamel_tmu_slow.lib $(VIEWS_DIR)/enamel_tmu_fast.lib
VIEWS_CHECK = TMU_ODB=$(VIEWS_ODB) TMU_MODELS="$(VIEWS_MODELS)"
views_check: $(VIEWS_DIR)/enamel_tmu.lef $(VIEWS_MODELS) $(VIEWS_CHECKS)
	$(call views_session,check,views_check.tcl,$(VIEWS_CHECK) TMU_LEF=$<)

# The same check must fail on a LEF without one of its pins
VIEWS_CUT_PIN := reg_irq
views_check_fails: $(VIEWS_DIR)/enamel_tmu.lef $(VIEWS_MODELS) $(VIEWS_CHECK_FAILS)
	@mkdir -p $(VIEWS_WORK)
	sed '/^  PIN $(VIEWS_CUT_PIN)$$/,/^  END $(VIEWS_CUT_PIN)$$/d' $< > $(VIEWS_WORK)/cut_pin.lef
	@test $$(grep -c '^  PIN ' $(VIEWS_WORK)/cut_pin.lef) -eq $$(($$(grep -c '^  PIN ' $<) - 1)) || \
	  { echo "Views check: $(VIEWS_CUT_PIN) was not cut from the LEF copy"; exit 1; }
	@echo "Views: check_cut_pin"
	@if cd $(VIEWS_WORK) && $(VIEWS_CHECK) TMU_LEF=cut_pin.lef $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_check.tcl \
	  > check_cut_pin.log 2>&1; then echo "Views check: passed with $(VIEWS_CUT_PIN) cut from the LEF"; exit 1; fi
	@grep '^Views' $(VIEWS_WORK)/check_cut_pin.log
	@grep -q '^Views check: missing $(VIEWS_CUT_PIN) ' $(VIEWS_WORK)/check_cut_pin.log || \
	  { echo "Views check: failed, but not on $(VIEWS_CUT_PIN)"; exit 1; }
	@echo "Views check: failed on the cut pin, as it must"

views_clean:
	rm -rf $(VIEWS_DIR)
