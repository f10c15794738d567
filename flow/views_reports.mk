# Hand-off timing and IR reports

# Timing reports
# Each mode and corner is timed in a session of its own on the signed database,
# with the sign-off run's parasitics and Liberty list, and must meet sign-off's
# worst slack within 1 ps. Nothing is timed unless that run passed on the same
# database.
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)/full
VIEWS_TIMING_RUN = $(abspath $(VIEWS_SIGNOFF))
VIEWS_TIMING_WORK = $(VIEWS_WORK)/timing
VIEWS_TIMING_REPORT = $(VIEWS_DIR)/reports/enamel_tmu_timing.rpt
VIEWS_TIMING_FACTS = $(foreach mode,func scan_shift,$(foreach corner,SS TT FF,$(VIEWS_TIMING_WORK)/$(mode)_$(corner).tsv))
VIEWS_PYTHON = cd $(BACKEND_ROOT) && taskset -c $(VIEWS_CPUS) python3
VIEWS_TIMING_SCRIPT = $(VIEWS_PYTHON) scripts/views_timing.py --run $(VIEWS_TIMING_RUN) --odb $(VIEWS_ODB)

.PHONY: plan_bank_table

# Check the sign-off run and keep its figures, touching them only on a change
$(VIEWS_TIMING_WORK)/signoff.tsv: views_force
	@mkdir -p $(@D)
	@$(VIEWS_TIMING_SCRIPT) figures $@

# One mode at one corner, named MODE_CORNER
$(VIEWS_TIMING_WORK)/%.tsv: $(VIEWS_ODB) $(VIEWS_TIMING_WORK)/signoff.tsv $(VIEWS_SCRIPTS)/views_timing.tcl \
  $(BACKEND_ROOT)/constraints/func.sdc $(BACKEND_ROOT)/constraints/scan_shift.sdc
	$(call views_session,timing/$*,views_timing.tcl,TMU_ODB=$(VIEWS_ODB) \
	  TMU_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) TMU_CORNER=$(lastword $(subst _, ,$*)) \
	  TMU_SDC=$(BACKEND_ROOT)/constraints/$(patsubst %_$(lastword $(subst _, ,$*)),%,$*).sdc \
	  TMU_SIGNOFF=$(VIEWS_TIMING_RUN) TMU_SIGNOFF_FIGURES=$(VIEWS_TIMING_WORK)/signoff.tsv TMU_FACTS=$@)

# The report, with the per-bank table of make bank_slack
$(VIEWS_TIMING_REPORT): $(VIEWS_TIMING_FACTS) $(BACKEND_ROOT)/scripts/views_timing.py \
  $(BACKEND_ROOT)/scripts/plan_bank_table.py $(wildcard $(BACKEND_REPORTS)/bank_slack.txt)
	@mkdir -p $(@D)
	@echo "Views: timing report"
	@$(VIEWS_TIMING_SCRIPT) report --facts $(VIEWS_TIMING_WORK) --banks $(BACKEND_REPORTS)/bank_slack.txt $@

VIEWS_EXTRA += $(VIEWS_TIMING_REPORT)

# Per-bank table of the plan's exit criteria, from the bank slack report
# PLAN_BANK_RUN names the run that signed off the database in SIGNED_RESULTS.
PLAN_BANK_RUN ?= release-1.1
plan_bank_table:
	$(VIEWS_PYTHON) scripts/plan_bank_table.py --odb $(SIGNED_RESULTS)/6_final.odb --run $(PLAN_BANK_RUN) \
	  $(BACKEND_REPORTS)/bank_slack.txt doc/plan.rst

# IR report
# The report and the drop map are drawn from the sign-off run's own IR and
# power results, and only once that run has passed on the same database.
VIEWS_IR_REPORT = $(VIEWS_DIR)/reports/enamel_tmu_ir.rpt
VIEWS_IR_MAP = runs/ir_drop.png
VIEWS_IR_LIMITS = signoff/enamel_tmu.limits.toml
VIEWS_IR_PYTHON = cd $(BACKEND_ROOT) && taskset -c $(VIEWS_CPUS) $(or $(PYTHON_EXE),python3)
VIEWS_IR_ARGS = --run $(abspath $(VIEWS_SIGNOFF)) --odb $(VIEWS_ODB) --lef-dir $(VIEWS_PLATFORM)/lef
VIEWS_IR_REPORT_RUN = $(VIEWS_IR_PYTHON) scripts/ir_report.py $(VIEWS_IR_ARGS) --limits $(VIEWS_IR_LIMITS) \
  --map $(VIEWS_IR_MAP)

.PHONY: ir_map ir_report_fails

# Record the sign-off run, touching the record only on a change
$(VIEWS_WORK)/ir_signoff.txt: views_force
	@mkdir -p $(@D)
	@echo $(abspath $(VIEWS_SIGNOFF)) | cmp -s - $@ || echo $(abspath $(VIEWS_SIGNOFF)) > $@

# Write the report from the recorded run
$(VIEWS_IR_REPORT): $(VIEWS_ODB) $(VIEWS_WORK)/ir_signoff.txt $(wildcard $(VIEWS_SIGNOFF)/report.json) \
  $(BACKEND_ROOT)/scripts/ir_report.py $(BACKEND_ROOT)/$(VIEWS_IR_LIMITS)
	@mkdir -p $(@D)
	@echo "Views: IR report"
	@$(VIEWS_IR_REPORT_RUN) --out $@

VIEWS_EXTRA += $(VIEWS_IR_REPORT)

# Drop map of both rails (runs/ir_drop.png)
ir_map: $(VIEWS_ODB)
	$(VIEWS_IR_PYTHON) scripts/ir_map.py $(VIEWS_IR_ARGS) --out $(VIEWS_IR_MAP)

# The report must fail on a run of another database, on a failed run and on a
# run without its drop figure
ir_report_fails: $(VIEWS_ODB)
	@mkdir -p $(VIEWS_WORK)
	@for broken in database:sha256 verdict:'not PASS' figure:ir_drop_mv; do \
	  log=$(VIEWS_WORK)/ir_broken_$${broken%%:*}.log; \
	  if $(VIEWS_IR_REPORT_RUN) --break $${broken%%:*} --out $(VIEWS_WORK)/ir_broken.rpt > $$log 2>&1; then \
	    echo "IR report: passed with a broken $${broken%%:*}"; exit 1; fi; \
	  grep 'FAIL' $$log; \
	  grep -q "FAIL.*$${broken#*:}" $$log || { echo "IR report: failed, but not on the broken $${broken%%:*}"; exit 1; }; \
	done
	@echo "IR report: failed on each broken run, as it must"
