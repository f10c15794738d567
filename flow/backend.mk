# ENAMEL-TMU back end: scan, clock tree, routing and GDS

BACKEND_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BACKEND_BUILD := $(BACKEND_ROOT)/build/backend
BACKEND_WORK := $(BACKEND_BUILD)/orfs
BACKEND_KEYS := $(BACKEND_BUILD)/keys
BACKEND_REPORTS := $(BACKEND_BUILD)/reports
BACKEND_RESULTS := $(BACKEND_WORK)/results/asap7/enamel_tmu/base
BACKEND_DESIGN ?= $(BACKEND_ROOT)/design.json
BACKEND_PLACED ?= $(BACKEND_ROOT)/build/flow/placed.odb
BACKEND_PLACED_SDC ?= $(BACKEND_ROOT)/build/flow/placed.sdc

# Eight threads on eight fixed cores
# Every run keeps to the same cores, so that runs repeat exactly.
BACKEND_THREADS := 8
BACKEND_CPUS ?= 7-14

# Detailed routing, the longest stage, runs on fourteen threads on fourteen
# fixed cores of the fifteen, and leaves one for other work. Its thread count
# is part of its stage key, since the route depends on it.
BACKEND_ROUTE_THREADS := 14
BACKEND_ROUTE_CPUS ?= 1-14

backend_orfs = cd $(BACKEND_WORK) && env -u MAKEFLAGS -u MFLAGS taskset -c $(1) \
  $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BACKEND_ROOT)/flow/config.mk DESIGN_JSON=$(BACKEND_DESIGN) \
  WORK_HOME=$(BACKEND_WORK) NUM_CORES=$(2) \
  $(if $(NUM_ENGINES),NUM_ENGINES=$(NUM_ENGINES)) $(BACKEND_SETTINGS) $(BACKEND_EXTRA)
BACKEND_ORFS = $(call backend_orfs,$(BACKEND_CPUS),$(BACKEND_THREADS))
BACKEND_ORFS_ROUTE = $(call backend_orfs,$(BACKEND_ROUTE_CPUS),$(BACKEND_ROUTE_THREADS))

BACKEND_SETTINGS := TMU_REPORT_DIR=$(BACKEND_REPORTS)

# Clock tree settings
# Buffers are LVT, the flow's first Vt. The tree is estimated on M5 and routed
# on M4 to M7 (platform default), where its east-west branches take M4 and M6.
# Timing repair waits for the macro clock taps and the port budgets that
# follow the built tree. It runs in a session of its own after the tree, since
# repair in the session that rebuilt the gated branches stopped with ORD-2018.
BACKEND_SETTINGS += CTS_BUF_LIST="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"
BACKEND_SETTINGS += PRE_CTS_TCL=$(BACKEND_ROOT)/flow/cts_prepare.tcl
BACKEND_SETTINGS += POST_CTS_TCL=$(BACKEND_ROOT)/flow/cts.tcl
BACKEND_SETTINGS += SKIP_CTS_REPAIR_TIMING=1
BACKEND_SETTINGS += TMU_FUNC_SDC=$(BACKEND_ROOT)/constraints/func.sdc
BACKEND_SETTINGS += TMU_MACRO_EARLY_PS=50
# Clock gates are cloned before the tree so that each clone's registers lie
# within a region this wide and tall (um)
BACKEND_SETTINGS += TMU_GATE_REGION=30
# A free leaf whose registers arrive more than this from the free registers'
# mean (ps) moves to an earlier or later tree net (flow/cts.tcl)
BACKEND_SETTINGS += TMU_LEAF_BALANCE_PS=30
# Scan chains are regrouped by clock leaf after the tree only with 1
# (flow/scan_regroup.tcl). route-7 did so: hold buffers fell from 7,176 to
# 1,309, but the chains' wire grew from 21.9 to 40.8 mm, and the detailed
# route left 138 markers in the hotspot against route-6's 45. Off until the
# regroup keeps each chain's links within its neighbourhood.
BACKEND_SETTINGS += TMU_SCAN_REGROUP=0
# With TMU_SCAN_ORDER=1, the default since order-1b, each chain is ordered
# again after the tree, for the least wire plus a charge for each hold buffer
# that a link between clock leaves is predicted to need, with its wire held
# within 8% of the stitched order (flow/scan_order.tcl, flow/scan_order.py).
# order-1b did so and signed off: hold cells fell from release 1.0's 7,509 to
# 4,474, those on the links from 6,046 to 2,376 and the cell area from 9,391.6
# to 9,080.1 um2, for 6.3% more chain wire, with hold at FF at +5.0 ps (+4.1)
# and less logic power and leakage. order-2 and order-3 gave each clock leaf
# whole to one chain (MEMBERSHIP=leaf) at charges of 10 and 20 um per buffer:
# 1,112 and 922 hold cells on the links, for 38% and 50% more chain wire.
# 0 keeps release 1.0's order, by place alone.
TMU_SCAN_ORDER ?= 1
TMU_SCAN_ORDER_MEMBERSHIP ?= stitched
TMU_SCAN_ORDER_WEIGHT ?= cap
BACKEND_SETTINGS += TMU_SCAN_ORDER=$(TMU_SCAN_ORDER)
ifeq ($(TMU_SCAN_ORDER),1)
  BACKEND_SETTINGS += TMU_SCAN_ORDER_MEMBERSHIP=$(TMU_SCAN_ORDER_MEMBERSHIP) TMU_SCAN_ORDER_WEIGHT=$(TMU_SCAN_ORDER_WEIGHT)
endif

# Repair margins for both corners
# Hold keeps 10 ps over the SDC's uncertainty, because sign-off extracts afresh.
BACKEND_SETTINGS += HOLD_SLACK_MARGIN=10 SETUP_SLACK_MARGIN=0

# Routing and final report settings
BACKEND_SETTINGS += PRE_GLOBAL_ROUTE_TCL=$(BACKEND_ROOT)/flow/route.tcl
BACKEND_SETTINGS += PRE_FINAL_REPORT_TCL=$(BACKEND_ROOT)/flow/final_prepare.tcl
BACKEND_SETTINGS += SKIP_REPORT_METRICS=1

# Judge global routing before detailed routing
# Detailed routing starts only with no overflow and setup within this figure.
BACKEND_GRT_SETUP_PS ?= -40

# Repair margins at global routing
# route-2's global route met setup within -21.8 ps and hold with 8.4 ps at
# SS, and the routed, extracted database of route-4 then missed setup by
# 72.6 ps. The repair after global routing aims 50 ps beyond the setup
# limit, since the ECO's router stops on DRT-1231 and cannot yet take the
# last repair after routing. route-6 met +41.8 ps at global routing with
# that margin and then missed setup by 28.3 ps after routing and
# extraction (the header queue's bin match lost 70 ps; route-5 lost 11 ps,
# route-4 51 ps), so route-7 took 80 ps. It met +40.4 ps at global routing,
# no more than route-6's +41.8 ps, and then -14.4 ps after routing, and the
# ECO's threshold-voltage swaps took both routed databases to +10 ps or more,
# so the margin is back at 50 ps. Hold keeps the clock tree stage's 10 ps: with
# 25 ps, 7,321 endpoints fell short and the repair would have taken over an
# hour. Slew and capacitance are repaired 30% and 20% inside Liberty's
# limits: route-5's repair after global routing fixed 24 slew violations,
# and its routed, extracted database then had 210 pins over 0.32 ns at SS,
# up to 0.441 ns (38% over), on long nets of the placement's buffer trees.
BACKEND_GRT_MARGINS := SETUP_SLACK_MARGIN=50 HOLD_SLACK_MARGIN=10 SLEW_MARGIN=30 CAP_MARGIN=20
# After the stage's repairs, slew is repaired once more on the final global
# route with a 40% margin (flow/route_slew.tcl): in route-9 the nets that
# ended over the limit after detailed routing read up to 35% under it on the
# global route.
BACKEND_GRT_MARGINS += POST_GLOBAL_ROUTE_TCL=$(BACKEND_ROOT)/flow/route_slew.tcl TMU_POST_GRT_SLEW_MARGIN=40

# Write a stage key from the content of its inputs, touching it only on a change
# The checkout's path is taken out of the file names and the settings, whose
# hook scripts are named by their full path, so that a clone at another path
# with the same build folder reruns nothing.
define backend_key
	@mkdir -p $(BACKEND_KEYS)
	@for file in $(2); do test -f $$file || { echo "Backend: missing input $$file"; exit 1; }; done
	@{ sha256sum $(2) | sed 's|$(BACKEND_ROOT)/||'; echo '$(subst $(BACKEND_ROOT)/,,$(3))'; } | sha256sum > $(BACKEND_KEYS)/$(1).new
	@if cmp -s $(BACKEND_KEYS)/$(1).new $(BACKEND_KEYS)/$(1).key; then rm $(BACKEND_KEYS)/$(1).new; \
	  else mv $(BACKEND_KEYS)/$(1).new $(BACKEND_KEYS)/$(1).key; echo "Backend: $(1) inputs changed"; fi
endef

SCAN_INPUTS = $(BACKEND_PLACED) $(BACKEND_PLACED_SDC) $(BACKEND_ROOT)/flow/scan_stitch.tcl
CTS_INPUTS = $(BACKEND_BUILD)/scan.odb $(BACKEND_ROOT)/constraints/func.sdc \
  $(addprefix $(BACKEND_ROOT)/flow/,cts_prepare.tcl cts.tcl cts_repair.tcl scan_regroup.tcl scan_order.tcl scan_order.py)
GRT_INPUTS = $(BACKEND_BUILD)/cts.odb $(addprefix $(BACKEND_ROOT)/flow/,route.tcl route_slew.tcl route_judge.tcl)
ROUTE_INPUTS = $(BACKEND_BUILD)/grt.odb
CLEAN_INPUTS = $(BACKEND_BUILD)/route.odb $(BACKEND_BUILD)/route_drc.rpt \
  $(addprefix $(BACKEND_ROOT)/flow/,clean.tcl eco_clean.tcl route.tcl)
FINAL_INPUTS = $(BACKEND_BUILD)/clean.odb $(BACKEND_ROOT)/flow/final_prepare.tcl
ECO_INPUTS = $(BACKEND_BUILD)/final.odb $(BACKEND_BUILD)/route_drc.rpt $(BACKEND_ROOT)/constraints/func.sdc \
  $(addprefix $(BACKEND_ROOT)/flow/,eco.tcl eco_vt.tcl eco_slew.tcl eco_clean.tcl route.tcl)
ECO_RESULTS = $(BACKEND_WORK)/results/asap7/enamel_tmu/eco

# The database that sign-off and the project's own checks read
# SIGNED_VARIANT is eco for the routed database after the timing ECO (by
# default threshold-voltage swaps only, which keep every wire), and base for
# the routed database as the flow left it.
SIGNED_VARIANT ?= eco
SIGNED_RESULTS = $(BACKEND_WORK)/results/asap7/enamel_tmu/$(SIGNED_VARIANT)
SIGNED_ODB = $(BACKEND_BUILD)/$(if $(filter eco,$(SIGNED_VARIANT)),eco,final).odb

.PHONY: scan cts grt route clean final eco scan_flush scan_flush_fails scan_flush_final bank_slack clock_slew clock_slew_fails \
  bank_slack_fails backend_clean FORCE
FORCE:

scan: $(BACKEND_BUILD)/scan.odb
cts: $(BACKEND_BUILD)/cts.odb
grt: $(BACKEND_BUILD)/grt.odb
route: $(BACKEND_BUILD)/route.odb
clean: $(BACKEND_BUILD)/clean.odb
final: $(BACKEND_BUILD)/final.odb
eco: $(BACKEND_BUILD)/eco.odb

# Scan chains, stitched by location into the placed design
# The placed database is built first, so that a clean checkout runs the whole flow
$(BACKEND_KEYS)/scan.key: $(BACKEND_PLACED) FORCE
	$(call backend_key,scan,$(SCAN_INPUTS))

$(BACKEND_BUILD)/scan.odb: $(BACKEND_KEYS)/scan.key
	@echo "Backend: scan stitching"
	@mkdir -p $(BACKEND_RESULTS) $(BACKEND_REPORTS)
	rm -f $@
	cp $(BACKEND_PLACED) $(BACKEND_RESULTS)/3_place_unstitched.odb
	cp $(BACKEND_PLACED_SDC) $(BACKEND_RESULTS)/3_place.sdc
	$(BACKEND_ORFS) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/scan_stitch.tcl RUN_LOG_NAME_STEM=3_7_scan \
	  TMU_SCAN_INPUT=3_place_unstitched.odb TMU_SCAN_NETLIST=$(BACKEND_BUILD)/scan.v
	cp $(BACKEND_RESULTS)/3_place.odb $@

# Clock tree, macro clock taps and timing repair at SS and FF
$(BACKEND_KEYS)/cts.key: $(BACKEND_BUILD)/scan.odb FORCE
	$(call backend_key,cts,$(CTS_INPUTS),$(BACKEND_SETTINGS))

$(BACKEND_BUILD)/cts.odb: $(BACKEND_KEYS)/cts.key
	@echo "Backend: clock tree"
	rm -f $@
	$(BACKEND_ORFS) do-cts
	$(BACKEND_ORFS) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_repair
	cp $(BACKEND_RESULTS)/4_cts.odb $@

# Global routing with repair, judged before detailed routing
$(BACKEND_KEYS)/grt.key: $(BACKEND_BUILD)/cts.odb FORCE
	$(call backend_key,grt,$(GRT_INPUTS),$(BACKEND_SETTINGS) $(BACKEND_GRT_MARGINS))

$(BACKEND_BUILD)/grt.odb: $(BACKEND_KEYS)/grt.key
	@echo "Backend: global routing"
	rm -f $@
	$(BACKEND_ORFS) $(BACKEND_GRT_MARGINS) do-5_1_grt || { TMU_GRT_REPORTS=$(BACKEND_WORK)/reports/asap7/enamel_tmu/base \
	  taskset -c $(BACKEND_CPUS) openroad -exit -no_init -no_splash $(BACKEND_ROOT)/flow/congestion_summary.tcl; exit 1; }
	$(BACKEND_ORFS) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/route_judge.tcl RUN_LOG_NAME_STEM=5_1_judge \
	  TMU_GRT_SETUP_PS=$(BACKEND_GRT_SETUP_PS)
	cp $(BACKEND_RESULTS)/5_1_grt.odb $@

# Detailed routing and fill cells
# Detailed routing stops after 30 iterations, or earlier with no violation
# In runs route-2 and route-3 (8 threads) the router left 43 markers after
# iteration 12, about 3.8 hours from the global route, then 25 after 16, 19
# after 25 and 2 after 30, at 6 to 13 minutes an iteration, so route-4 to
# route-9 stopped after iteration 12. With the clock tree's doubled-spacing
# rule taken off, route-9 on 14 threads left 7 markers after iteration 12, in
# 54 minutes, with its last passes taking 1 to 2 minutes each. What is left
# goes to the marker repair stage below, and what that leaves to sign-off's
# routing check.
BACKEND_ROUTE_SETTINGS := DETAILED_ROUTE_END_ITERATION=30

$(BACKEND_KEYS)/route.key: $(BACKEND_BUILD)/grt.odb FORCE
	$(call backend_key,route,$(ROUTE_INPUTS),$(BACKEND_SETTINGS) $(BACKEND_ROUTE_SETTINGS) threads=$(BACKEND_ROUTE_THREADS))

$(BACKEND_BUILD)/route.odb: $(BACKEND_KEYS)/route.key
	@echo "Backend: detailed routing"
	rm -f $@
	$(BACKEND_ORFS_ROUTE) $(BACKEND_ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(BACKEND_RESULTS)/5_route.odb $@

# The detailed route's marker report, kept beside its database
$(BACKEND_BUILD)/route_drc.rpt: $(BACKEND_BUILD)/route.odb
	cp $(BACKEND_WORK)/reports/asap7/enamel_tmu/base/5_route_drc.rpt $@

# Router marker repair
# The nets at each marker the detailed route left, and those of every cell
# within the margin (um) of one, lose their wires and are routed again with
# the rest of the routed block held (flow/clean.tcl). The final stage reads
# its database.
# The router stops after TMU_CLEAN_END_ITERATION iterations here. With
# TMU_CLEAN_ROUTE=0 the stage passes the routed database through unchanged,
# and that is the default: on route-8's 45 markers the repair took 449 nets
# off, and the router, in a session of its own, recomputed pin access for the
# block and left 9,155 violations after its first pass and 3,835 after its
# second, then stopped with DRT-1231 on the scan input of a flop it had not
# been asked to route (the pin of route-6's ECO stop). The stage took that
# net off as well and started again, and was stopped by hand for time.
TMU_CLEAN_ROUTE ?= 0
BACKEND_CLEAN_SETTINGS := TMU_CLEAN_ROUTE=$(TMU_CLEAN_ROUTE) TMU_CLEAN_MARGIN=0.5 TMU_CLEAN_END_ITERATION=8 \
  TMU_DRC_REPORT=$(BACKEND_BUILD)/route_drc.rpt

$(BACKEND_KEYS)/clean.key: $(BACKEND_BUILD)/route.odb $(BACKEND_BUILD)/route_drc.rpt FORCE
	$(call backend_key,clean,$(CLEAN_INPUTS),$(BACKEND_SETTINGS) $(BACKEND_ROUTE_SETTINGS) $(BACKEND_CLEAN_SETTINGS) \
	  threads=$(BACKEND_ROUTE_THREADS))

$(BACKEND_BUILD)/clean.odb: $(BACKEND_KEYS)/clean.key
	@echo "Backend: router marker repair"
	rm -f $@
	cp $(BACKEND_BUILD)/route.odb $(BACKEND_RESULTS)/5_clean_input.odb
	cp $(BACKEND_RESULTS)/5_route.sdc $(BACKEND_RESULTS)/5_clean_input.sdc
	$(BACKEND_ORFS_ROUTE) $(BACKEND_ROUTE_SETTINGS) $(BACKEND_CLEAN_SETTINGS) \
	  run RUN_SCRIPT=$(BACKEND_ROOT)/flow/clean.tcl RUN_LOG_NAME_STEM=5_4_clean
	cp $(BACKEND_RESULTS)/5_route.odb $@

# Final database, report and GDS
$(BACKEND_KEYS)/final.key: $(BACKEND_BUILD)/clean.odb FORCE
	$(call backend_key,final,$(FINAL_INPUTS),$(BACKEND_SETTINGS))

$(BACKEND_BUILD)/final.odb: $(BACKEND_KEYS)/final.key
	@echo "Backend: final database and GDS"
	rm -f $@
	$(BACKEND_ORFS) do-finish
	$(BACKEND_ORFS) do-gds
	cp $(BACKEND_RESULTS)/6_final.odb $@

# Timing ECO on the routed database, with its own report and GDS
# The ECO runs as a flow variant of its own, so that the routed database of the
# base variant stays as it was. It swaps cells to their twins of another
# threshold voltage, which need no routing (flow/eco_vt.tcl). With
# TMU_ECO_ROUTE=1, the default, it goes on where the swaps were not enough:
# it splits the far loads of nets over the slew limit onto new buffers
# (flow/eco_slew.tcl), repairs timing if the swaps left it failing, and
# routes the changed nets again. TMU_ECO_ROUTE=0 stops after the swaps.
TMU_ECO_ROUTE ?= 1
# The markers that the routed database still holds: the detailed route's,
# or the marker repair stage's when it ran
# A clock tree net over this slew at SS (ps) gets a stronger driver in the
# ECO: SS reads 12 to 15% above TT, where the specification's limit is 60 ps
TMU_ECO_CLOCK_SLEW_PS := 66
# Hold margin (ps) of the ECO's repair after a clock driver is resized
TMU_ECO_HOLD_PS := 6
ECO_MARKERS = $(if $(filter 1,$(TMU_CLEAN_ROUTE)),$(BACKEND_REPORTS)/clean_drc.rpt,$(BACKEND_BUILD)/route_drc.rpt)
$(BACKEND_KEYS)/eco.key: $(BACKEND_BUILD)/final.odb FORCE
	$(call backend_key,eco,$(ECO_INPUTS),$(BACKEND_SETTINGS) $(BACKEND_ROUTE_SETTINGS) threads=$(BACKEND_ROUTE_THREADS) \
	  route=$(TMU_ECO_ROUTE) clock_slew=$(TMU_ECO_CLOCK_SLEW_PS) hold=$(TMU_ECO_HOLD_PS))

$(BACKEND_BUILD)/eco.odb: $(BACKEND_KEYS)/eco.key
	@echo "Backend: timing ECO"
	rm -rf $@ $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(BACKEND_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_input.odb
	cp $(BACKEND_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_input.sdc
	cp $(BACKEND_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(BACKEND_RESULTS)/6_final.spef $(ECO_RESULTS)/6_eco_input.spef
	$(BACKEND_ORFS_ROUTE) $(BACKEND_ROUTE_SETTINGS) FLOW_VARIANT=eco TMU_ECO_ROUTE=$(TMU_ECO_ROUTE) \
	  TMU_DRC_REPORT=$(ECO_MARKERS) TMU_CLEAN_MARGIN=0.5 TMU_ECO_CLOCK_SLEW_PS=$(TMU_ECO_CLOCK_SLEW_PS) \
	  TMU_ECO_HOLD_PS=$(TMU_ECO_HOLD_PS) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	$(BACKEND_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(BACKEND_ORFS) FLOW_VARIANT=eco do-gds
	cp $(ECO_RESULTS)/6_final.odb $@

# Scan chain list for the test team, written from the signed final netlist
SCAN_LIST := $(BACKEND_ROOT)/doc/scan_chains.csv
SCAN_LIST_RUN ?= release-1.1
.PHONY: scan_list scan_list_fails cell_kinds scan_links scan_links_cts scan_links_fails power_split
scan_list: $(SIGNED_ODB)
	taskset -c $(BACKEND_CPUS) python3 $(BACKEND_ROOT)/scripts/scan_chain_list.py --run $(SCAN_LIST_RUN) \
	  $(SIGNED_RESULTS)/6_final.v $(SCAN_LIST)

# Netlist of the clock tree stage, the first with the chains in their final order
$(BACKEND_BUILD)/cts.v: $(BACKEND_BUILD)/cts.odb $(BACKEND_ROOT)/flow/write_netlist.tcl
	cd $(BACKEND_ROOT) && TMU_ODB=$(BACKEND_BUILD)/cts.odb TMU_NETLIST=$@.new \
	  taskset -c $(BACKEND_CPUS) openroad -exit -no_splash -threads 1 flow/write_netlist.tcl
	mv $@.new $@

# Shift a random pattern through every chain of the clock tree stage's netlist
# Every flush also holds the chains to the committed list. The chains may be
# ordered again after the tree (TMU_SCAN_ORDER=1), so the flush reads the
# netlist after it, with its tree and hold buffers.
scan_flush: $(BACKEND_BUILD)/cts.v
	taskset -c $(BACKEND_CPUS) python3 $(BACKEND_ROOT)/scripts/scan_flush.py --chain-list $(SCAN_LIST) \
	  $(BACKEND_BUILD)/cts.v $(BACKEND_REPORTS)/scan_chains.txt $(BACKEND_BUILD)/scan_flush

# The same flush must fail once chain 5 is cut at its middle flop
scan_flush_fails: $(BACKEND_BUILD)/cts.v
	if taskset -c $(BACKEND_CPUS) python3 $(BACKEND_ROOT)/scripts/scan_flush.py --break-chain 5 --chain-list $(SCAN_LIST) \
	  $(BACKEND_BUILD)/cts.v $(BACKEND_REPORTS)/scan_chains.txt $(BACKEND_BUILD)/scan_flush_broken; then \
	  echo "Scan flush: passed with chain 5 cut"; exit 1; \
	else echo "Scan flush: failed on the cut chain, as it must"; fi

# The flush must fail on a copy of the list with chain 9's polarity turned over
SCAN_LIST_BAD := $(BACKEND_BUILD)/scan_list_bad
scan_list_fails: $(BACKEND_BUILD)/cts.v
	mkdir -p $(SCAN_LIST_BAD)
	awk -F, -v OFS=, '$$1 == 9 { $$6 = ($$6 == "inverting") ? "non-inverting" : "inverting" } 1' $(SCAN_LIST) \
	  > $(SCAN_LIST_BAD)/scan_chains.csv
	if cmp -s $(SCAN_LIST) $(SCAN_LIST_BAD)/scan_chains.csv; then echo "Scan list: the copy did not change"; exit 1; fi
	if taskset -c $(BACKEND_CPUS) python3 $(BACKEND_ROOT)/scripts/scan_flush.py \
	  --chain-list $(SCAN_LIST_BAD)/scan_chains.csv $(BACKEND_BUILD)/cts.v $(BACKEND_REPORTS)/scan_chains.txt \
	  $(SCAN_LIST_BAD) > $(SCAN_LIST_BAD)/flush.log 2>&1; then \
	  cat $(SCAN_LIST_BAD)/flush.log; echo "Scan list: flush passed on a wrong list"; exit 1; \
	elif grep "chain  9.*FAIL" $(SCAN_LIST_BAD)/flush.log; then \
	  echo "Scan list: flush failed on chain 9 of the wrong list, as it must"; \
	else cat $(SCAN_LIST_BAD)/flush.log; echo "Scan list: flush failed, but not on chain 9"; exit 1; fi

# Flush the final netlist, with its clock tree and hold buffers
scan_flush_final: $(SIGNED_ODB)
	taskset -c $(BACKEND_CPUS) python3 $(BACKEND_ROOT)/scripts/scan_flush.py --chain-list $(SCAN_LIST) \
	  $(SIGNED_RESULTS)/6_final.v $(BACKEND_REPORTS)/scan_chains.txt $(BACKEND_BUILD)/scan_flush_final

# Slew at every clock-tree pin of the final layout, at each corner in both modes
# The specification limits clock slew at TT to 60 ps. SS and FF are reported.
# The SDC sets no clock slew limit, since sign-off would then hold the slow
# corner to the typical corner's figure.
CLOCK_SLEW_LIMIT_PS := 60
clock_slew: $(SIGNED_ODB)
	@mkdir -p $(BACKEND_REPORTS)
	cd $(BACKEND_ROOT) && status=0; for mode in func scan_shift; do for corner in SS TT FF; do \
	  limit=$$( [ $$corner = TT ] && echo $(CLOCK_SLEW_LIMIT_PS) || echo none ); \
	  TMU_ODB=$(SIGNED_RESULTS)/6_final.odb TMU_SPEF=$(SIGNED_RESULTS)/6_final.spef TMU_CORNER=$$corner \
	    TMU_SDC=constraints/$$mode.sdc TMU_LIMIT=$$limit TMU_REPORT=$(BACKEND_REPORTS)/clock_slew_$${mode}_$$corner.txt \
	    taskset -c $(BACKEND_CPUS) openroad -exit -no_splash -threads $(BACKEND_THREADS) scripts/clock_slew.tcl \
	    > $(BACKEND_REPORTS)/clock_slew_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep "^Clock slew" $(BACKEND_REPORTS)/clock_slew_$${mode}_$$corner.log; \
	done; done; exit $$status

# The same check must fail with the limit at 10 ps
clock_slew_fails: $(SIGNED_ODB)
	cd $(BACKEND_ROOT) && if TMU_ODB=$(SIGNED_RESULTS)/6_final.odb TMU_SPEF=$(SIGNED_RESULTS)/6_final.spef \
	  TMU_CORNER=TT TMU_SDC=constraints/func.sdc TMU_LIMIT=10 TMU_REPORT=$(BACKEND_REPORTS)/clock_slew_tight.txt \
	  taskset -c $(BACKEND_CPUS) openroad -exit -no_splash -threads $(BACKEND_THREADS) scripts/clock_slew.tcl \
	  > $(BACKEND_REPORTS)/clock_slew_tight.log 2>&1; then \
	  echo "Clock slew: passed with a limit of 10 ps"; exit 1; \
	else echo "Clock slew: failed with a limit of 10 ps, as it must"; fi

# Worst setup slack on each bank's request and return paths, from the routed database
bank_slack: $(SIGNED_ODB)
	cd $(BACKEND_ROOT) && TMU_ODB=$< TMU_REPORT=$(BACKEND_REPORTS)/bank_slack.txt \
	  taskset -c $(BACKEND_CPUS) openroad -exit -no_splash -threads $(BACKEND_THREADS) scripts/bank_slack.tcl

# The table must refuse a database without routing
bank_slack_fails: $(BACKEND_BUILD)/scan.odb
	cd $(BACKEND_ROOT) && if TMU_ODB=$< TMU_REPORT=$(BACKEND_REPORTS)/bank_slack_unrouted.txt \
	  taskset -c $(BACKEND_CPUS) openroad -exit -no_splash -threads 1 scripts/bank_slack.tcl; then \
	  echo "Bank slack: passed on an unrouted database"; exit 1; \
	else echo "Bank slack: failed on the unrouted database, as it must"; fi

# Cells of the signed database by kind, against the synthesized netlist
cell_kinds: $(SIGNED_ODB)
	cd $(BACKEND_ROOT) && TMU_ODB=$(SIGNED_RESULTS)/6_final.odb TMU_SYNTH=$(FLOW_BUILD)/synth.v \
	  TMU_REPORT=$(BACKEND_REPORTS)/cell_kinds.txt \
	  taskset -c $(BACKEND_CPUS) openroad -exit -no_splash -threads 1 scripts/cell_kinds.tcl
	cat $(BACKEND_REPORTS)/cell_kinds.txt

# Delay cells, clock leaves and wire of the scan links, on the signed database
# and on the clock tree stage's; the report must refuse the placed database,
# whose scan inputs are not yet stitched
scan_links: $(SIGNED_ODB)
	cd $(BACKEND_ROOT) && TMU_ODB=$(SIGNED_RESULTS)/6_final.odb TMU_REPORT=$(BACKEND_REPORTS)/scan_links.txt \
	  taskset -c $(BACKEND_CPUS) openroad -exit -no_splash -threads 1 scripts/scan_links.tcl
scan_links_cts: $(BACKEND_BUILD)/cts.odb
	cd $(BACKEND_ROOT) && TMU_ODB=$(BACKEND_BUILD)/cts.odb TMU_REPORT=$(BACKEND_REPORTS)/scan_links_cts.txt \
	  taskset -c $(BACKEND_CPUS) openroad -exit -no_splash -threads 1 scripts/scan_links.tcl
scan_links_fails: $(BACKEND_PLACED)
	cd $(BACKEND_ROOT) && if TMU_ODB=$(BACKEND_PLACED) TMU_REPORT=$(BACKEND_REPORTS)/scan_links_placed.txt \
	  taskset -c $(BACKEND_CPUS) openroad -exit -no_splash -threads 1 scripts/scan_links.tcl; then \
	  echo "Scan links: passed on the unstitched database"; exit 1; \
	else echo "Scan links: failed on the unstitched database, as it must"; fi

# Figures of the global-routed database, to judge a change before detailed
# routing: cells by kind, scan links, the hotspot's route demand and the
# routing judgement
.PHONY: grt_figures
grt_figures: $(BACKEND_BUILD)/grt.odb
	cd $(BACKEND_ROOT) && TMU_ODB=$(BACKEND_BUILD)/grt.odb TMU_SYNTH=$(FLOW_BUILD)/synth.v \
	  TMU_REPORT=$(BACKEND_REPORTS)/cell_kinds_grt.txt \
	  taskset -c $(BACKEND_CPUS) openroad -exit -no_splash -threads 1 scripts/cell_kinds.tcl > /dev/null
	cat $(BACKEND_REPORTS)/cell_kinds_grt.txt
	cd $(BACKEND_ROOT) && TMU_ODB=$(BACKEND_BUILD)/grt.odb TMU_REPORT=$(BACKEND_REPORTS)/scan_links_grt.txt \
	  taskset -c $(BACKEND_CPUS) openroad -exit -no_splash -threads 1 scripts/scan_links.tcl | grep "^Scan links"
	cd $(BACKEND_ROOT) && TMU_ODB=$(BACKEND_BUILD)/grt.odb \
	  taskset -c $(BACKEND_CPUS) openroad -exit -no_init -no_splash scripts/hotspot_demand.tcl | grep "^Hotspot demand"
	grep "^Global routing" $(BACKEND_WORK)/logs/asap7/enamel_tmu/base/5_1_judge.log

# Hold cells that the clock tree stage's repair inserts with every scan input
# left out of hold (scripts/hold_floor.tcl), on the tree before repair
.PHONY: hold_floor
hold_floor: $(BACKEND_BUILD)/cts.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=$(BACKEND_ROOT)/scripts/hold_floor.tcl RUN_LOG_NAME_STEM=4_9_hold_floor

# Logic power and leakage at sign-off's corner, the macros left aside, from a sign-off run
POWER_RUN ?= $(SIGNOFF_OUT)/full
power_split:
	python3 $(BACKEND_ROOT)/scripts/power_split.py $(POWER_RUN)

backend_clean:
	rm -rf $(BACKEND_WORK) $(BACKEND_KEYS) $(BACKEND_REPORTS) \
	  $(addprefix $(BACKEND_BUILD)/,scan.odb scan.v cts.odb cts.v grt.odb route.odb route_drc.rpt clean.odb final.odb)
