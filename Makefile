# ENAMEL-TMU

SIGNOFF_CONFIG := signoff/enamel_tmu.toml
SIGNOFF_OUT := build/signoff

.PHONY: all ci ci-function ci-cases ci-early ci-floorplan xcheck picture picture_final signoff signoff-run \
  check_final check_final_fails

all: place

include flow/flow.mk
include tb/bench.mk
include model/murphi/model.mk
include flow/backend.mk
include flow/views.mk

# The final database and GDS come from the back end
$(BACKEND_RESULTS)/6_final.odb: $(BACKEND_BUILD)/final.odb ;
$(ECO_RESULTS)/6_final.odb: $(BACKEND_BUILD)/eco.odb ;

# Testbench, coverage and mutants on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Case files equal what their generator writes
ci-cases:
	mkdir -p build
	python3 tests/cases/gen_cases.py > build/cases.log
	git diff --exit-code --stat -- tests/cases

# Constraints and taps on the placed database
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/placed.odb --out $(SIGNOFF_OUT)/early

# Floorplan and scan targets on the placed database, and the check's own failure on moved pins
ci-floorplan: check_floorplan check_floorplan_fails

# Four-state reset simulation in Icarus
xcheck:
	sh tb/xcheck/run.sh

# Every step of CI, with a count at the end
CI_STEPS := ci-cases ci-function bench-unknown-fails bench-overflow-fails xcheck place ci-early ci-floorplan
ci:
	@mkdir -p build
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ci: failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Layout picture of the placed block for the README (runs/placed.png)
picture: place
	mkdir -p build/picture
	echo "read_db build/flow/placed.odb" > build/picture/def.tcl
	echo "write_def build/picture/placed.def" >> build/picture/def.tcl
	openroad -exit -no_init build/picture/def.tcl > build/picture/def.log
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/placed.def runs/placed.png

# Floorplan, scan chain and Vt targets on the final database
FINAL_ODB = $(SIGNED_RESULTS)/6_final.odb

# Layout picture of the routed block (runs/routed.png)
picture_final: $(SIGNED_ODB)
	mkdir -p build/picture
	echo "read_db $(FINAL_ODB)" > build/picture/final_def.tcl
	echo "write_def build/picture/final.def" >> build/picture/final_def.tcl
	openroad -exit -no_init build/picture/final_def.tcl > build/picture/final_def.log
	$(PYTHON_EXE) scripts/layout_picture.py --wires build/picture/final.def runs/routed.png

# Floorplan picture of the routed block for the README (runs/layout.png), with
# the power grid and the signal wires left out
PICTURE_DIR ?= build/picture
.PHONY: picture_readme
picture_readme: $(SIGNED_ODB)
	mkdir -p $(PICTURE_DIR)
	echo "read_db $(FINAL_ODB)" > $(PICTURE_DIR)/readme_def.tcl
	echo "write_def $(PICTURE_DIR)/readme.def" >> $(PICTURE_DIR)/readme_def.tcl
	openroad -exit -no_init $(PICTURE_DIR)/readme_def.tcl > $(PICTURE_DIR)/readme_def.log
	$(PYTHON_EXE) scripts/layout_picture.py --floorplan $(PICTURE_DIR)/readme.def runs/layout.png

check_final: $(SIGNED_ODB)
	TMU_ODB=$(FINAL_ODB) openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl

# The same check must fail with one chain cut and every LVT cell swapped to SLVT
check_final_fails: $(SIGNED_ODB)
	if TMU_ODB=$(FINAL_ODB) TMU_CUT_CHAIN=1 TMU_SWAP_SLVT=1 openroad -exit -no_splash -threads 4 \
	  scripts/check_floorplan.tcl; then \
	  echo "Final check: passed with a cut chain and SLVT cells"; exit 1; \
	else echo "Final check: failed on the cut chain and the SLVT cells, as it must"; fi

# Every sign-off check, in both modes, on the database rebuilt to GDS
signoff-run: $(SIGNED_ODB)
	signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNED_VARIANT) --out $(SIGNOFF_OUT)/full

# The sign-off run and the project's own checks, with a count at the end
SIGNOFF_STEPS := signoff-run xcheck scan_flush_final check_final check_final_fails bank_slack clock_slew \
  clock_slew_fails
signoff:
	@mkdir -p build
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "signoff: failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
