# ENAMEL-TMU testbench builds

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.111
BENCH_RTL := rtl/tmu_pkg.sv $(filter-out rtl/tmu_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/models/*.sv))
BENCH_TB := tb/icg_model.sv tb/tmu_bench.sv
BENCH_RUNS := +test=workload +test=hop +test=order +test=races +test=backpressure +test=pool \
	+test=window +test=watchdog +test=regs +test=reset,+seed=1 +test=reset,+seed=2
BENCH_ENGINES := 3 6
VERILATE := verilator --binary --timing --assert -j $(BENCH_THREADS) -Wno-fatal

.PHONY: cases bench bench-run bench-unknown-fails bench-overflow-fails throughput throughput_one

# regenerate the case files
cases:
	python3 tests/cases/gen_cases.py

# build the testbench at the default engine count
bench: $(BENCH_DIR)/obj/enamel_tmu_tb

$(BENCH_DIR)/obj/enamel_tmu_tb: $(BENCH_RTL) $(BENCH_TB) tb/enamel_tmu_tb.sv
	mkdir -p $(BENCH_DIR)
	$(VERILATE) --top-module enamel_tmu_tb -Mdir $(BENCH_DIR)/obj -o enamel_tmu_tb $^ \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# run every testbench run, then fail if any did not pass
bench-run: $(BENCH_DIR)/obj/enamel_tmu_tb
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		args=$$(echo $$run | tr ',' ' '); \
		log=$(BENCH_DIR)/$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/enamel_tmu_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		printf "bench: %s: %s (%.2f s)\n" "$$args" "$$last" "$$seconds"; \
		grep '^FIGURE' $$log; \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
			grep 'BENCH FAIL' $$log | head -5; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench: failed runs:$$failed"; exit 1; fi; \
	echo "bench: every run passed"

# workload throughput at three and six engines
throughput: $(BENCH_RTL) $(BENCH_TB) tb/throughput_tb.sv
	@for engines in $(BENCH_ENGINES); do \
		dir=$(BENCH_DIR)/engines$$engines; \
		mkdir -p $$dir; \
		echo "throughput: building with NUM_ENGINES=$$engines"; \
		$(VERILATE) --top-module throughput_tb -GNUM_ENGINES=$$engines -Mdir $$dir/obj -o throughput_tb \
			$(BENCH_RTL) $(BENCH_TB) tb/throughput_tb.sv > $$dir/build.log 2>&1 \
			|| { tail -30 $$dir/build.log; echo "throughput: build failed"; exit 1; }; \
		$$dir/obj/throughput_tb +test=workload +period_ns=$(BENCH_PERIOD_NS) > $$dir/workload.log 2>&1; \
		status=$$?; \
		last=$$(grep -v '^- ' $$dir/workload.log | tail -1); \
		figure=$$(grep '^FIGURE cycles_per_match' $$dir/workload.log | cut -d' ' -f3); \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ -z "$$figure" ]; then \
			echo "throughput: workload run failed at $$engines engines, see $$dir/workload.log"; exit 1; \
		fi; \
		echo "throughput: $$engines engines: $$figure cycles per match"; \
	done

# workload on one communicator and on two that share a bin, at the default engine count
THROUGHPUT_ONE_CASES ?= workload_one workload_two
throughput_one: $(BENCH_DIR)/obj/enamel_tmu_tb
	@for name in $(THROUGHPUT_ONE_CASES); do \
		log=$(BENCH_DIR)/$$name.log; \
		$(BENCH_DIR)/obj/enamel_tmu_tb +test=$$name +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		last=$$(grep -v '^- ' $$log | tail -1); \
		engines=$$(sed -n 's/^bench: ID shows \([0-9]*\) engines$$/\1/p' $$log); \
		figure=$$(grep '^FIGURE cycles_per_match' $$log | cut -d' ' -f3); \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log || [ -z "$$figure" ]; then \
			grep 'BENCH FAIL' $$log | head -5; \
			echo "throughput_one: $$name run failed or gave no figure, see $$log"; exit 1; \
		fi; \
		echo "throughput_one: $$name, $$engines engines: $$figure cycles per match"; \
	done

# a run of a case that has no files must fail
bench-unknown-fails: $(BENCH_DIR)/obj/enamel_tmu_tb
	@log=$(BENCH_DIR)/unknown.log; \
	$(BENCH_DIR)/obj/enamel_tmu_tb +test=no_such_case +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	echo "bench-unknown-fails: +test=no_such_case: $$last"; \
	if [ "$$last" = "BENCH PASS" ] || grep -q 'BENCH PASS' $$log \
		|| ! grep -q 'case file tests/cases/no_such_case.hdr.hex not found' $$log; then \
		echo "bench-unknown-fails: the run did not fail on the missing case, see $$log"; exit 1; \
	fi; \
	echo "bench-unknown-fails: the unknown case fails"

# a case file longer than the testbench's arrays must fail the run
BENCH_OVERFLOW_ENTRIES := 140000
bench-overflow-fails: $(BENCH_DIR)/obj/enamel_tmu_tb
	@dir=$(abspath $(BENCH_DIR))/overflow; \
	rm -rf $$dir; \
	mkdir -p $$dir/tests/cases; \
	for suffix in hdr cmd cpl ctl; do cp tests/cases/regs.$$suffix.hex $$dir/tests/cases/overflow.$$suffix.hex; done; \
	yes 0000000000000000000000000000000000000000000000000000000000000000 \
		| head -n $(BENCH_OVERFLOW_ENTRIES) >> $$dir/tests/cases/overflow.hdr.hex; \
	(cd $$dir && $(abspath $(BENCH_DIR))/obj/enamel_tmu_tb +test=overflow +period_ns=$(BENCH_PERIOD_NS)) \
		> $$dir/overflow.log 2>&1; \
	last=$$(grep -v '^- ' $$dir/overflow.log | tail -1); \
	echo "bench-overflow-fails: +test=overflow: $$last"; \
	if grep -q 'BENCH PASS' $$dir/overflow.log \
		|| ! grep -q 'overflow.hdr.hex has [0-9]* entries, the testbench holds' $$dir/overflow.log; then \
		echo "bench-overflow-fails: the run did not fail on the long case file, see $$dir/overflow.log"; exit 1; \
	fi; \
	echo "bench-overflow-fails: the long case file fails"
