# Top-level testbench

BENCH_DIR := build/bench
BENCH_PERIOD_NS := 0.9375
BENCH_RUNS := tb/runs.txt

BENCH_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BENCH_SOURCES := model/rpu_ref_pkg.sv $(sort $(wildcard tb/models/*.sv)) $(sort $(wildcard tb/*.sv))

BENCH_FLAGS := --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
BENCH_FLAGS += --top-module rpu_tb -Mdir $(BENCH_DIR)/obj

.PHONY: bench

$(BENCH_DIR)/obj/Vrpu_tb: $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) $(BENCH_SOURCES) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 || \
		{ grep -A4 '%Error' $(BENCH_DIR)/build.log | head -40; exit 1; }

# Run every line of the run list, then fail if any run did not end with BENCH PASS
bench: $(BENCH_DIR)/obj/Vrpu_tb
	@failed=0; \
	while read -r args; do \
		[ -z "$$args" ] && continue; \
		name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
		log=$(BENCH_DIR)/$$name.log; \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/Vrpu_tb $$args +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			printf 'PASS %-32s %6.2f s\n' "$$args" $$seconds; \
		else \
			printf 'FAIL %-32s %6.2f s  %s\n' "$$args" $$seconds "$$(grep -m1 'BENCH FAIL' $$log || echo "$$last")"; \
			failed=$$((failed + 1)); \
		fi; \
		grep '^FIGURE' $$log || true; \
	done < $(BENCH_RUNS); \
	if [ $$failed -ne 0 ]; then echo "$$failed bench runs failed"; exit 1; fi; \
	echo "all bench runs passed"
