# Top-level testbench

BENCH_DIR := build/bench
BENCH_PERIOD_NS := 0.9375
BENCH_RUNS := tb/runs.txt
BENCH_JOBS ?= 4

BENCH_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BENCH_SOURCES := model/rpu_ref_pkg.sv $(sort $(wildcard tb/models/*.sv)) $(sort $(wildcard tb/*.sv))

BENCH_COMMON_FLAGS := --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
BENCH_FLAGS := $(BENCH_COMMON_FLAGS) --top-module rpu_tb

# Slice reset bench, whose run is also the [[extra_bench]] of the slice's
# sign-off configuration
SLICE_RESET_TOP := rpu_slice_reset_tb
SLICE_RESET_FLAGS := $(BENCH_COMMON_FLAGS) --top-module $(SLICE_RESET_TOP)
SLICE_RESET_DIR = $(BENCH_DIR)/slicereset
SLICE_RESET_RUN := +seed=15

# The bench may not override the slice's parameter, so the slice reset run
# is repeated on a copy of the RTL whose slice defaults to 256 partitions
BENCH_WIDE_DIR = $(BENCH_DIR)/wide
BENCH_WIDE_RUN := $(SLICE_RESET_RUN) +slice_partitions=256

.PHONY: bench bench-flushbound-case bench-slicereset-case bench-dealer-case bench-hurry-case

$(BENCH_DIR)/obj/Vrpu_tb: $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 || \
		{ grep -A4 '%Error' $(BENCH_DIR)/build.log | head -40; exit 1; }

$(SLICE_RESET_DIR)/obj/V$(SLICE_RESET_TOP): $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(SLICE_RESET_DIR)
	verilator $(SLICE_RESET_FLAGS) -Mdir $(SLICE_RESET_DIR)/obj $(BENCH_SOURCES) $(BENCH_RTL) \
		> $(SLICE_RESET_DIR)/build.log 2>&1 || { grep -A4 '%Error' $(SLICE_RESET_DIR)/build.log | head -40; exit 1; }

$(BENCH_WIDE_DIR)/obj/V$(SLICE_RESET_TOP): $(BENCH_RTL) $(BENCH_SOURCES)
	@rm -rf $(BENCH_WIDE_DIR)
	@mkdir -p $(BENCH_WIDE_DIR)/rtl
	@cp $(BENCH_RTL) $(BENCH_WIDE_DIR)/rtl/
	@sed -i 's/^\(  parameter int PARTITIONS = \)128$$/\1256/' $(BENCH_WIDE_DIR)/rtl/rpu_slice.sv
	@grep -q '^  parameter int PARTITIONS = 256$$' $(BENCH_WIDE_DIR)/rtl/rpu_slice.sv || \
		{ echo "bench: rpu_slice.sv has no default of 128 partitions to set to 256"; exit 1; }
	verilator $(SLICE_RESET_FLAGS) -Mdir $(BENCH_WIDE_DIR)/obj $(BENCH_SOURCES) \
		$(addprefix $(BENCH_WIDE_DIR)/rtl/,$(notdir $(BENCH_RTL))) > $(BENCH_WIDE_DIR)/build.log 2>&1 || \
		{ grep -A4 '%Error' $(BENCH_WIDE_DIR)/build.log | head -40; exit 1; }

# Sign-off's budget for all runs together, from the design description
BENCH_SECONDS := $(shell sed -n 's/^ *"seconds": \([0-9.]*\),*$$/\1/p' designs/rpu_top.json)

# Run every line of the run list, then the slice reset run at 128 and at 256
# partitions, and fail if any run did not end with BENCH PASS or printed an
# error, which includes a failed assertion of the RTL. The slice reset run
# must match the plusargs of the slice's [[extra_bench]]. Each run's time is
# the processor time that Verilator reports, as sign-off counts it, and the
# runs fail together if their sum is over the budget or a time is missing.
bench: $(BENCH_DIR)/obj/Vrpu_tb $(SLICE_RESET_DIR)/obj/V$(SLICE_RESET_TOP) $(BENCH_WIDE_DIR)/obj/V$(SLICE_RESET_TOP)
	@grep -q '^plusargs = \["$(SLICE_RESET_RUN)"\]$$' signoff/rpu_slice.toml || \
		{ echo "bench: the slice reset run $(SLICE_RESET_RUN) is not the [[extra_bench]] of signoff/rpu_slice.toml"; exit 1; }
	@[ -n "$(BENCH_SECONDS)" ] || { echo "bench: no bench seconds in designs/rpu_top.json"; exit 1; }
	@failed=0; total=0; untimed=0; \
	while IFS='|' read -r binary args; do \
		[ -z "$$args" ] && continue; \
		name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
		log=$$(dirname $$(dirname $$binary))/$$name.log; \
		label="$$args"; \
		[ "$$(basename $$binary)" = Vrpu_tb ] || label="$(SLICE_RESET_TOP) $$args"; \
		$$binary $$args +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1; \
		seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log | tail -n 1); \
		if [ -z "$$seconds" ]; then seconds=0; untimed=$$((untimed + 1)); fi; \
		total=$$(echo "$$total + $$seconds" | bc); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
			printf 'PASS %-40s %6.2f s\n' "$$label" $$seconds; \
		else \
			printf 'FAIL %-40s %6.2f s  %s\n' "$$label" $$seconds "$$(grep -m1 'BENCH FAIL\|%Error' $$log || echo "$$last")"; \
			failed=$$((failed + 1)); \
		fi; \
		grep '^FIGURE\|^- flushbound:\|^- slicereset:' $$log || true; \
	done < <(sed 's|^|$(BENCH_DIR)/obj/Vrpu_tb\||' $(BENCH_RUNS); \
		echo '$(SLICE_RESET_DIR)/obj/V$(SLICE_RESET_TOP)|$(SLICE_RESET_RUN)'; \
		echo '$(BENCH_WIDE_DIR)/obj/V$(SLICE_RESET_TOP)|$(BENCH_WIDE_RUN)'); \
	printf 'run time %.2f s of %s s\n' $$total $(BENCH_SECONDS); \
	if [ $$untimed -ne 0 ]; then echo "$$untimed bench runs printed no time"; failed=$$((failed + 1)); fi; \
	if [ "$$(echo "$$total > $(BENCH_SECONDS)" | bc)" = 1 ]; then echo "bench runs over budget"; failed=$$((failed + 1)); fi; \
	if [ $$failed -ne 0 ]; then echo "bench: $$failed failures"; exit 1; fi; \
	echo "all bench runs passed"

# Build a bench on a patched copy of the RTL and pass only when the run
# stops on the expected check: target, folder, patch, run, message, bench top
define bench_case
	@rm -rf $(2)
	@mkdir -p $(2)
	@cp -r rtl $(2)/rtl
	@echo "$(1): applying $(3) to $(2)/rtl"
	@patch -s -p1 -d $(2) < $(3)
	@echo "$(1): building $(8) on the patched copy"
	@verilator $(BENCH_COMMON_FLAGS) --top-module $(8) -Mdir $(2)/obj $(BENCH_SOURCES) $(addprefix $(2)/,$(BENCH_RTL)) \
		> $(2)/build.log 2>&1 || { grep -A4 '%Error' $(2)/build.log | head -40; exit 1; }
	@echo "$(1): running $(4), which must fail"
	@log=$(2)/run.log; \
	$(2)/obj/V$(8) $(4) +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	first=$$(grep -m1 'BENCH FAIL\|%Error' $$log); \
	echo "$(1): first failure: $${first:-none}"; \
	if [ -z "$$first" ] && [ "$$last" = "BENCH PASS" ]; then \
		echo "$(1): FAIL, the run passed with $(5)"; exit 1; \
	fi; \
	if ! echo "$$first" | grep -q '$(6)'; then \
		echo "$(1): FAIL, the run stopped without the message of $(7)"; exit 1; \
	fi; \
	echo "$(1): PASS, the run failed on $(7)"
endef

# Every flush starts four cycles late, so the cursors run must stop on the
# slice's flush bound assertion
FLUSH_CASE_DIR := build/flushbound/case
FLUSH_CASE_PATCH := tests/cases/flush_start_late.patch
FLUSH_CASE_RUN := +test=cursors +seed=12
FLUSH_CASE_MESSAGE := %Error: .*Assertion failed in rpu_tb\.dut\.u_slice_[0-7]: flush bound:

bench-flushbound-case: $(BENCH_RTL) $(BENCH_SOURCES) $(FLUSH_CASE_PATCH)
	$(call bench_case,bench-flushbound-case,$(FLUSH_CASE_DIR),$(FLUSH_CASE_PATCH),$(FLUSH_CASE_RUN),every flush four cycles late,$(FLUSH_CASE_MESSAGE),the flush bound,rpu_tb)

# The flush bound assertion counts lines that a short reset removed, so the
# slice reset run must stop on it
SLICE_RESET_CASE_DIR := build/slicereset/case
SLICE_RESET_CASE_PATCH := tests/cases/flush_bound_short_reset.patch
SLICE_RESET_CASE_MESSAGE := %Error: .*Assertion failed in $(SLICE_RESET_TOP)\.dut: flush bound:

bench-slicereset-case: $(BENCH_RTL) $(BENCH_SOURCES) $(SLICE_RESET_CASE_PATCH)
	$(call bench_case,bench-slicereset-case,$(SLICE_RESET_CASE_DIR),$(SLICE_RESET_CASE_PATCH),$(SLICE_RESET_RUN),the flush bound blind to short resets,$(SLICE_RESET_CASE_MESSAGE),the flush bound,$(SLICE_RESET_TOP))

# A column buffer of two R beats a slice lets one slice's stall stop its
# port's R channel, so the rows32 run must stop under its floor
DEALER_CASE_DIR := build/dealer/case
DEALER_CASE_PATCH := tests/cases/dealer_depth_two.patch
DEALER_CASE_RUN := +test=rows32 +seed=2
DEALER_CASE_MESSAGE := BENCH FAIL at .*: throughput: .* under the floor

bench-dealer-case: $(BENCH_RTL) $(BENCH_SOURCES) $(DEALER_CASE_PATCH)
	$(call bench_case,bench-dealer-case,$(DEALER_CASE_DIR),$(DEALER_CASE_PATCH),$(DEALER_CASE_RUN),a column buffer of two beats,$(DEALER_CASE_MESSAGE),the 32 B throughput floor,rpu_tb)

# A flush queue that never moves a waited-for line to its head lets a row
# wait behind every queued line, so the rows32 run must stop under its floor
# in window b
HURRY_CASE_DIR := build/hurry/case
HURRY_CASE_PATCH := tests/cases/queue_no_hurry.patch
HURRY_CASE_RUN := +test=rows32 +seed=2
HURRY_CASE_MESSAGE := BENCH FAIL at .*: throughput: .* under the floor

bench-hurry-case: $(BENCH_RTL) $(BENCH_SOURCES) $(HURRY_CASE_PATCH)
	$(call bench_case,bench-hurry-case,$(HURRY_CASE_DIR),$(HURRY_CASE_PATCH),$(HURRY_CASE_RUN),a flush queue in plain order,$(HURRY_CASE_MESSAGE),the 32 B throughput floor,rpu_tb)

# Throughput sweeps over key sets and read latencies, outside make bench.
# Latencies are the memory's setting, and its R beat follows the AR handshake
# by the setting plus one cycle.
# Each run is the bench's own run with plusargs, and its log is read, not its
# exit status; a sweep fails when a run is under its floor or ends without
# its figure, and prints the spread.
SWEEP_DIR = $(BENCH_DIR)/sweep
SWEEP_JOBS ?= 8
SWEEP_KEYSETS ?= $(shell seq 1 200)
SWEEP_32B_LATENCY ?= 40
SWEEP_32B_WINDOW ?= a
SWEEP_16B_SEEDS ?= 1 2 3 4 5 6 7 8
SWEEP_16B_LATENCIES ?= 40 45 50 55 56 57

.PHONY: bench-sweep-32b bench-sweep-16b

# 32 B rows: one rows32 job per key set in window a, b or c of the run
bench-sweep-32b: $(BENCH_DIR)/obj/Vrpu_tb
	@rm -rf $(SWEEP_DIR)/32b && mkdir -p $(SWEEP_DIR)/32b
	@for k in $(SWEEP_KEYSETS); do echo $$k; done | xargs -P $(SWEEP_JOBS) -I{} sh -c \
		'$(BENCH_DIR)/obj/Vrpu_tb +test=rows32 +seed=2 +window=$(SWEEP_32B_WINDOW) +keyset_first={} +keyset_count=1 +read_latency=$(SWEEP_32B_LATENCY) +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $(SWEEP_DIR)/32b/keyset_{}.log 2>&1' || true
	@under=0; missing=0; \
	for k in $(SWEEP_KEYSETS); do \
		log=$(SWEEP_DIR)/32b/keyset_$$k.log; \
		figure=$$(sed -n 's/^FIGURE rows_per_cycle_32b\(_window_[bc]\)*_keyset_[0-9]* //p' $$log); \
		appends=$$(sed -n 's/.*rows32: \([0-9]*\) appends in job cycles.*/\1/p' $$log); \
		if [ -z "$$figure" ] || [ -z "$$appends" ]; then echo "keyset $$k: no figure"; missing=$$((missing + 1)); continue; fi; \
		if grep -q 'BENCH FAIL\|%Error' $$log; then under=$$((under + 1)); echo "keyset $$k: $$figure ($$appends appends), $$(grep -m1 'BENCH FAIL\|%Error' $$log)"; fi; \
		echo "$$appends $$k $$figure" >> $(SWEEP_DIR)/32b/summary.txt; \
	done; \
	[ -s $(SWEEP_DIR)/32b/summary.txt ] && sort -n $(SWEEP_DIR)/32b/summary.txt | awk 'NR == 1 {print "worst: key set " $$2 ", " $$3 " rows per cycle (" $$1 " appends)"} END {print "best: key set " $$2 ", " $$3 " rows per cycle (" $$1 " appends)"}'; \
	echo "32 B, window $(SWEEP_32B_WINDOW), read latency setting $(SWEEP_32B_LATENCY): $$(echo $(SWEEP_KEYSETS) | wc -w) key sets, $$under under the floor, $$missing without a figure"; \
	[ $$under -eq 0 ] && [ $$missing -eq 0 ]

# 16 B rows: the workload run at each seed and read latency
bench-sweep-16b: $(BENCH_DIR)/obj/Vrpu_tb
	@rm -rf $(SWEEP_DIR)/16b && mkdir -p $(SWEEP_DIR)/16b
	@for l in $(SWEEP_16B_LATENCIES); do for s in $(SWEEP_16B_SEEDS); do echo "$$s $$l"; done; done | xargs -P $(SWEEP_JOBS) -L 1 sh -c \
		'$(BENCH_DIR)/obj/Vrpu_tb +test=workload +seed=$$0 +read_latency=$$1 +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $(SWEEP_DIR)/16b/seed_$$0_latency_$$1.log 2>&1' || true
	@under=0; missing=0; \
	for l in $(SWEEP_16B_LATENCIES); do \
		figures=""; \
		for s in $(SWEEP_16B_SEEDS); do \
			log=$(SWEEP_DIR)/16b/seed_$${s}_latency_$$l.log; \
			figure=$$(sed -n 's/^FIGURE rows_per_cycle //p' $$log); \
			if [ -z "$$figure" ]; then missing=$$((missing + 1)); figures="$$figures none"; continue; fi; \
			if grep -q 'BENCH FAIL\|%Error' $$log; then under=$$((under + 1)); fi; \
			figures="$$figures $$figure"; \
		done; \
		echo "16 B, read latency setting $$l, seeds $(SWEEP_16B_SEEDS):$$figures"; \
	done; \
	echo "16 B: $$under runs under the floor, $$missing without a figure"; \
	[ $$under -eq 0 ] && [ $$missing -eq 0 ]
