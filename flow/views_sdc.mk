# Hand-off constraints

VIEWS_SPEFS = $(VIEWS_DIR)/enamel_tmu_slow.spef $(VIEWS_DIR)/enamel_tmu_fast.spef
VIEWS_SDCS = $(VIEWS_DIR)/enamel_tmu.sdc $(VIEWS_DIR)/enamel_tmu_scan_shift.sdc

# Corners of the clock reference
# The reference must sit near the mean arrival at SS, TT and FF together. The
# kit has one RC rule set, so the typical corner reads the slow parasitics.
VIEWS_LIBERTY_typical := $(strip $(call views_liberty,TT))
VIEWS_SDC_CORNERS = TMU_ROOT=$(BACKEND_ROOT) TMU_ODB=$(VIEWS_ODB) \
  TMU_LIBERTY_SS="$(VIEWS_LIBERTY_slow)" TMU_LIBERTY_TT="$(VIEWS_LIBERTY_typical)" \
  TMU_LIBERTY_FF="$(VIEWS_LIBERTY_fast)" TMU_SPEF_SS=$(VIEWS_DIR)/enamel_tmu_slow.spef \
  TMU_SPEF_TT=$(VIEWS_DIR)/enamel_tmu_slow.spef TMU_SPEF_FF=$(VIEWS_DIR)/enamel_tmu_fast.spef

# Constraints of both modes, without the sign-off procedure
$(VIEWS_DIR)/enamel_tmu.sdc: $(BACKEND_ROOT)/constraints/func.sdc $(VIEWS_ODB) $(VIEWS_SPEFS) \
  $(VIEWS_SCRIPTS)/views_sdc.tcl
	$(call views_session,sdc_func,views_sdc.tcl,$(VIEWS_SDC_CORNERS) TMU_CONSTRAINTS=$< TMU_SDC=$@)

$(VIEWS_DIR)/enamel_tmu_scan_shift.sdc: $(BACKEND_ROOT)/constraints/scan_shift.sdc $(VIEWS_ODB) $(VIEWS_SPEFS) \
  $(VIEWS_SCRIPTS)/views_sdc.tcl
	$(call views_session,sdc_scan_shift,views_sdc.tcl,$(VIEWS_SDC_CORNERS) TMU_CONSTRAINTS=$< TMU_SDC=$@)

# Read back in OpenSTA, one session per file, mode and corner
VIEWS_STA = taskset -c $(VIEWS_CPUS) sta -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_SDC_WORK = $(VIEWS_WORK)/sdc
VIEWS_SDC_INPUTS = $(VIEWS_SDCS) $(VIEWS_DIR)/enamel_tmu.v $(VIEWS_SPEFS) \
  $(addprefix $(VIEWS_SCRIPTS)/,views_sdc_check.tcl views_sdc_compare.tcl)
VIEWS_SDC_CORNER_slow = SS
VIEWS_SDC_CORNER_fast = FF

# One session, kept in $(1).log
# $(1) session name, $(2) SDC, $(3) 1 for the sign-off constraints, $(4) slow or fast
views_sdc_session = echo "Views SDC check: session $(1)" && \
  if env -u TMU_FLOW_SCAN TMU_LIBERTY="$(VIEWS_LIBERTY_$(4))" TMU_NETLIST=$(VIEWS_DIR)/enamel_tmu.v \
    TMU_SPEF=$(VIEWS_DIR)/enamel_tmu_$(4).spef TMU_SDC=$(2) TMU_SIGNOFF=$(3) TMU_SLACKS=$(1).txt \
    $(VIEWS_STA) $(VIEWS_SCRIPTS)/views_sdc_check.tcl > $(1).log 2>&1; then grep '^Views SDC' $(1).log; \
  else tail -n 20 $(1).log; echo "Views SDC check: FAIL, session $(1), see $(VIEWS_SDC_WORK)/$(1).log"; false; fi

# Both sessions of one mode and corner, and their comparison
# $(1) mode, $(2) hand-off SDC, $(3) sign-off constraints, $(4) slow or fast
views_sdc_label = $(1)_$(VIEWS_SDC_CORNER_$(2))
views_sdc_run = cd $(VIEWS_SDC_WORK) && rm -f $(call views_sdc_label,$(1),$(4))_*.txt && \
  $(call views_sdc_session,$(call views_sdc_label,$(1),$(4))_handoff,$(2),0,$(4)) && \
  $(call views_sdc_session,$(call views_sdc_label,$(1),$(4))_constraints,$(3),1,$(4)) && \
  tclsh $(VIEWS_SCRIPTS)/views_sdc_compare.tcl "$(1) $(VIEWS_SDC_CORNER_$(4))" \
    $(addprefix $(call views_sdc_label,$(1),$(4))_,handoff.txt constraints.txt compare.txt)

# Every interface within 1 ps of the sign-off constraints, both modes at SS and FF
.PHONY: views_check_sdc views_check_sdc_fails
VIEWS_CHECKS += views_check_sdc
views_check_sdc: $(VIEWS_SDC_INPUTS)
	@mkdir -p $(VIEWS_SDC_WORK)
	@$(call views_sdc_run,func,$(VIEWS_DIR)/enamel_tmu.sdc,$(BACKEND_ROOT)/constraints/func.sdc,slow)
	@$(call views_sdc_run,func,$(VIEWS_DIR)/enamel_tmu.sdc,$(BACKEND_ROOT)/constraints/func.sdc,fast)
	@$(call views_sdc_run,scan_shift,$(VIEWS_DIR)/enamel_tmu_scan_shift.sdc,$(BACKEND_ROOT)/constraints/scan_shift.sdc,slow)
	@$(call views_sdc_run,scan_shift,$(VIEWS_DIR)/enamel_tmu_scan_shift.sdc,$(BACKEND_ROOT)/constraints/scan_shift.sdc,fast)
	@echo "Views SDC check: both modes at SS and FF agree with constraints/"

# The same check must fail with the north input budget at 545 ps
VIEWS_SDC_BUDGET = 545
VIEWS_CHECK_FAILS += views_check_sdc_fails
views_check_sdc_fails: $(VIEWS_SDC_INPUTS)
	@mkdir -p $(VIEWS_SDC_WORK)
	sed '/^set_input_delay .*-max 445 .*hdr_valid hdr_data/s/-max 445 /-max $(VIEWS_SDC_BUDGET) /' \
	  $(VIEWS_DIR)/enamel_tmu.sdc > $(VIEWS_SDC_WORK)/budget.sdc
	@test $$(diff $(VIEWS_DIR)/enamel_tmu.sdc $(VIEWS_SDC_WORK)/budget.sdc | grep -c '^>') -eq 1 || \
	  { echo "Views SDC check: the north input budget was not changed in the copy"; exit 1; }
	@if $(call views_sdc_run,budget,$(VIEWS_SDC_WORK)/budget.sdc,$(BACKEND_ROOT)/constraints/func.sdc,slow); then \
	  echo "Views SDC check: passed with the north input budget at $(VIEWS_SDC_BUDGET) ps"; exit 1; fi
	@grep -q '^Views SDC check: FAIL, budget SS, north in setup ' $(VIEWS_SDC_WORK)/budget_SS_compare.txt || \
	  { echo "Views SDC check: failed, but not on the north input setup slack"; exit 1; }
	@echo "Views SDC check: failed on the changed north budget, as it must"
