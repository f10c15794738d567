# Hand-off pin lists

# Run that signed off the database in VIEWS_ODB
PINS_RUN ?= release-1.1
PINS_LIST := $(BACKEND_ROOT)/doc/enamel_tmu_pins.csv
PINS_GUIDE := $(BACKEND_ROOT)/doc/integration.rst
PINS_PYTHON = taskset -c $(VIEWS_CPUS) python3

.PHONY: pin_list views_check_pins views_check_pins_fails

# Write the pin list and the guide's pin tables from the signed database
pin_list: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/views_pins.tcl $(BACKEND_ROOT)/scripts/pin_table.py
	$(call views_session,pins,views_pins.tcl,TMU_ODB=$(VIEWS_ODB) TMU_PIN_DUMP=$(VIEWS_WORK)/pins.txt)
	$(PINS_PYTHON) $(BACKEND_ROOT)/scripts/pin_table.py --dump $(VIEWS_WORK)/pins.txt --database $(VIEWS_ODB) \
	  --run $(PINS_RUN) --list $(PINS_LIST) --guide $(PINS_GUIDE)

# Hold the committed pin list to the hand-off LEF
VIEWS_CHECKS += views_check_pins
views_check_pins: $(VIEWS_DIR)/enamel_tmu.lef
	@echo "Views: check_pins"
	$(PINS_PYTHON) $(BACKEND_ROOT)/scripts/pin_check.py $(PINS_LIST) $<

# The same check must fail on a LEF with one pin moved
# hdr_data[0] moves east by one pitch of its bus, onto the place of bit 1.
PINS_MOVED_PIN := hdr_data[0]
PINS_MOVE_UM := 0.64
VIEWS_CHECK_FAILS += views_check_pins_fails
views_check_pins_fails: $(VIEWS_DIR)/enamel_tmu.lef
	@mkdir -p $(VIEWS_WORK)
	awk -v pin='$(PINS_MOVED_PIN)' -v shift=$(PINS_MOVE_UM) '$$0 == "  PIN " pin { inside = 1 } \
	  $$0 == "  END " pin { inside = 0 } \
	  inside && $$1 == "RECT" { $$0 = sprintf("        RECT  %.3f %s %.3f %s ;", $$2 + shift, $$3, $$4 + shift, $$5) } \
	  { print }' $< > $(VIEWS_WORK)/moved_pin.lef
	@test "$$(diff $< $(VIEWS_WORK)/moved_pin.lef | grep -c '^>')" -eq 1 || \
	  { echo "Pin check: $(PINS_MOVED_PIN) was not moved in the LEF copy"; exit 1; }
	@echo "Views: check_pins_moved"
	@if $(PINS_PYTHON) $(BACKEND_ROOT)/scripts/pin_check.py $(PINS_LIST) $(VIEWS_WORK)/moved_pin.lef \
	  > $(VIEWS_WORK)/check_pins_moved.log 2>&1; then \
	  cat $(VIEWS_WORK)/check_pins_moved.log; echo "Pin check: passed with $(PINS_MOVED_PIN) moved in the LEF"; exit 1; fi
	@cat $(VIEWS_WORK)/check_pins_moved.log
	@grep -qF 'Pin check: $(PINS_MOVED_PIN) is on ' $(VIEWS_WORK)/check_pins_moved.log && \
	  grep -qx 'Pin check: FAIL, 1 problem' $(VIEWS_WORK)/check_pins_moved.log || \
	  { echo "Pin check: failed, but not on $(PINS_MOVED_PIN) alone"; exit 1; }
	@echo "Pin check: failed on the moved pin, as it must"
