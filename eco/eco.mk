# B0 revision sources and testbench

B0_DIR := build/b0
B0_SRC := $(B0_DIR)/src
B0_PATCHES := eco/eco_a.patch eco/eco_b.patch eco/eco_a_bench.patch eco/eco_b_bench.patch
B0_BASE := $(shell find rtl tb model -type f)
B0_PATCH := patch -s -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch

B0_CASES_DIR := build/b0_cases
B0_CASES := tests/cases/b0_cases.txt

# Cases that only the RTL's assertions can see, so each run below must print
# its line at least once for the run to count
B0_SEEN := \
	'+test=models +seed=11|- yield fire: .* under priority' \
	'+test=busyclear +seed=10|- conflict count: .* (busy line 1, ' \
	'+test=busyclear +seed=10|- conflict count: .* full queue 1)'

# Report each required line of run $(1) as seen, with its count, or missing
b0_seen = for entry in $(B0_SEEN); do \
		[ "$${entry%%|*}" = "$(1)" ] || continue; \
		lines=$$(grep -c -- "$${entry\#*|}" $(2) 2>/dev/null); \
		if [ "$${lines:-0}" -gt 0 ]; then \
			echo "seen $$lines lines of '$${entry\#*|}' in $(1)"; \
		else \
			echo "missing '$${entry\#*|}' in $(1)"; \
		fi; \
	done

.PHONY: b0-sources bench-b0 bench-b0-cases bench-b0-sweep-32b bench-b0-sweep-16b

# Copy the base sources and apply the RTL patches, then the bench patches
$(B0_SRC)/.patched: $(B0_BASE) $(B0_PATCHES)
	@rm -rf $(B0_SRC)
	@mkdir -p $(B0_SRC)
	@cp -r rtl tb model $(B0_SRC)/
	@for patch in $(B0_PATCHES); do \
		echo "b0-sources: applying $$patch"; \
		$(B0_PATCH) -d $(B0_SRC) < $$patch || { echo "b0-sources: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@touch $@

b0-sources: $(B0_SRC)/.patched

# Run the B0 run list through the base bench target, then look for the lines
# of the cases that the runs must reach
bench-b0: b0-sources
	@failed=0; \
	rtl="$$(echo $(B0_SRC)/rtl/common/*.sv $(B0_SRC)/rtl/slice/*.sv $(B0_SRC)/rtl/top/*.sv)"; \
	bench="$$(echo $(B0_SRC)/model/rpu_ref_pkg.sv $(B0_SRC)/tb/models/*.sv $(B0_SRC)/tb/*.sv)"; \
	$(MAKE) --no-print-directory bench BENCH_DIR=$(B0_DIR) BENCH_RUNS=$(B0_SRC)/tb/runs.txt \
		BENCH_RTL="$$rtl" BENCH_SOURCES="$$bench" || failed=1; \
	while read -r run; do \
		[ -z "$$run" ] && continue; \
		seen=$$($(call b0_seen,$$run,$(B0_DIR)/$$(echo "$$run" | tr -d '+' | tr ' =' '_-').log)); \
		[ -z "$$seen" ] || echo "$$seen"; \
		if echo "$$seen" | grep -q '^missing'; then failed=1; fi; \
	done < $(B0_SRC)/tb/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "bench-b0: failed"; exit 1; fi; \
	echo "bench-b0: every run passed and reached its cases"

# The throughput sweeps of tb/bench.mk on the B0 sources
bench-b0-sweep-32b bench-b0-sweep-16b: bench-b0-sweep-%: b0-sources
	@rtl="$$(echo $(B0_SRC)/rtl/common/*.sv $(B0_SRC)/rtl/slice/*.sv $(B0_SRC)/rtl/top/*.sv)"; \
	bench="$$(echo $(B0_SRC)/model/rpu_ref_pkg.sv $(B0_SRC)/tb/models/*.sv $(B0_SRC)/tb/*.sv)"; \
	$(MAKE) --no-print-directory bench-sweep-$* BENCH_DIR=$(B0_DIR) BENCH_RTL="$$rtl" BENCH_SOURCES="$$bench"

# Build the bench once for each bad input of tests/cases/b0_cases.txt, and
# pass only when each run fails first with the message of its own check, or
# for a missing line, passes without that line
bench-b0-cases: b0-sources
	@passed=0; total=0; \
	while IFS='|' read -r patch run message; do \
		patch=$$(echo $$patch); run=$$(echo $$run); message=$$(echo "$$message" | sed 's/^ *//;s/ *$$//'); \
		case "$$patch" in ''|\#*) continue ;; esac; \
		total=$$((total + 1)); \
		name=$${patch%.patch}; \
		dir=$(B0_CASES_DIR)/$$name; \
		rm -rf $$dir; \
		mkdir -p $$dir; \
		cp -r $(B0_SRC) $$dir/src; \
		echo "bench-b0-cases: $$name: applying tests/cases/$$patch"; \
		if ! $(B0_PATCH) -d $$dir/src < tests/cases/$$patch; then \
			echo "FAIL $$name: tests/cases/$$patch does not apply"; continue; \
		fi; \
		echo "bench-b0-cases: $$name: building the bench"; \
		if ! verilator $(BENCH_FLAGS) -Mdir $$dir/obj $$dir/src/model/rpu_ref_pkg.sv $$dir/src/tb/models/*.sv \
				$$dir/src/tb/*.sv $$dir/src/rtl/common/*.sv $$dir/src/rtl/slice/*.sv $$dir/src/rtl/top/*.sv \
				> $$dir/build.log 2>&1; then \
			grep -A4 '%Error' $$dir/build.log | head -20; echo "FAIL $$name: the bench does not build"; continue; \
		fi; \
		echo "bench-b0-cases: $$name: running $$run"; \
		log=$$dir/run.log; \
		$$dir/obj/Vrpu_tb $$run +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1; \
		rm -rf $$dir/obj; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		first=$$(grep -m1 'BENCH FAIL\|%Error' $$log); \
		if [ "$${message#missing }" != "$$message" ]; then \
			first=$$($(call b0_seen,$$run,$$log) | grep -m1 '^missing'); \
			if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' $$log; then first=""; fi; \
		fi; \
		echo "bench-b0-cases: $$name: first failure: $${first:-none}"; \
		if [ -z "$$first" ]; then \
			echo "FAIL $$name: the run did not fail on '$$message'"; \
		elif echo "$$first" | grep -q -- "$${message#missing }"; then \
			echo "PASS $$name"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$name: the first failure is not '$$message'"; \
		fi; \
	done < $(B0_CASES); \
	echo "bench-b0-cases: $$passed of $$total bad inputs failed on their own check"; \
	[ $$total -gt 0 ] && [ $$passed -eq $$total ]

# B0 round on the routed slice

B0_THREADS ?= 4
B0_STEP_THREADS ?= 2
B0_VARIANT ?= b0
B0_SYNTH_WORK ?= build/b0_synth
B0_SYNTH_VARIANT ?= b0
B0_RTL := $(patsubst rtl/%,$(B0_SRC)/rtl/%,$(SLICE_RTL))

b0_synth_work := $(abspath $(B0_SYNTH_WORK))
b0_synth_results := $(b0_synth_work)/results/asap7/rpu_slice/$(B0_SYNTH_VARIANT)

# Synthesize the B0 slice with the slice's own synthesis settings
$(b0_synth_results)/1_2_yosys.v: $(B0_SRC)/.patched constraints/rpu_slice.sdc flow/rpu_slice/design.mk \
		flow/rpu_slice/config.mk
	@echo "slice-b0: synthesis of the B0 RTL in $(B0_SYNTH_WORK)"
	$(call slice_orfs_with,config) WORK_HOME=$(b0_synth_work) FLOW_VARIANT=$(B0_SYNTH_VARIANT) \
		NUM_CORES=$(B0_STEP_THREADS) SLICE_RTL='$(abspath $(B0_RTL))' do-yosys-canonicalize do-yosys
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$|Chip area" $(b0_synth_work)/reports/asap7/rpu_slice/$(B0_SYNTH_VARIANT)/synth_stat.txt

.PHONY: slice-b0-synth
slice-b0-synth: $(b0_synth_results)/1_2_yosys.v

# The round reads the repair stage's result unless B0_SOURCE names another
# routed slice, such as build/rpu_slice/results/asap7/rpu_slice/eco with
# B0_VARIANT=b0_dev and B0_BASE_CHAINS= empty
B0_SOURCE ?= $(slice_repair_results)
B0_BASE_CHAINS ?= $(slice_work)/reports/asap7/rpu_slice/$(SLICE_VARIANT)/scan_chains.txt

b0_source := $(abspath $(B0_SOURCE))
b0_results := $(slice_work)/results/asap7/rpu_slice/$(B0_VARIANT)
b0_logs := $(slice_work)/logs/asap7/rpu_slice/$(B0_VARIANT)
b0_reports := $(slice_work)/reports/asap7/rpu_slice/$(B0_VARIANT)
b0_objects := $(slice_work)/objects/asap7/rpu_slice/$(B0_VARIANT)
b0_source_done := $(if $(filter $(b0_source),$(slice_repair_results)),$(slice_stamps)/$(SLICE_REPAIR_VARIANT).done,$(b0_source)/6_final.odb)
b0_inputs := $(wildcard flow/rpu_slice/b0_*.tcl) flow/rpu_slice/b0.mk $(slice_repair_inputs)

# Every step runs on B0_STEP_THREADS but the detailed route, which takes
# B0_THREADS
b0_orfs = $(call slice_orfs_with,b0) FLOW_VARIANT=$(B0_VARIANT) NUM_CORES=$(B0_STEP_THREADS) \
	B0_ROUTE_THREADS=$(B0_THREADS) B0_SOURCE=$(b0_source) B0_BASE_NETLIST=$(b0_source)/1_2_yosys.v \
	B0_NETLIST=$(b0_synth_results)/1_2_yosys.v B0_REGISTERS=$(b0_objects)/b0_registers.txt \
	B0_BASE_CHAINS='$(if $(B0_BASE_CHAINS),$(abspath $(B0_BASE_CHAINS)))'

.PHONY: slice-b0

# Find what changed, edit the slice in its own variant, route it in a
# session without timing data, fill and time it, then extract and stream it
# with the stock final steps. Sign-off reads the B0 netlist that the first
# step writes beside the final database, with the base's register names, as
# the synthesized one.
$(b0_results)/6_final.gds: $(b0_synth_results)/1_2_yosys.v $(b0_source_done) $(b0_inputs)
	@echo "slice-b0: B0 round on $(b0_source), as variant $(B0_VARIANT)"
	@mkdir -p $(b0_results) $(b0_logs) $(b0_reports) $(b0_objects)
	rm -f $(b0_results)/6_0_b0_*.odb $(b0_results)/6_1_fill.* $(b0_results)/6_1_b0-failed.odb $(b0_results)/6_final.*
	cp $(b0_synth_results)/1_2_yosys.sdc $(b0_results)/
	$(b0_orfs) run RUN_SCRIPT=$(abspath flow/rpu_slice/b0_changes.tcl) RUN_LOG_NAME_STEM=6_0_b0_changes
	$(b0_orfs) run RUN_SCRIPT=$(abspath flow/rpu_slice/b0_eco.tcl) RUN_LOG_NAME_STEM=6_0_b0_eco
	$(b0_orfs) run RUN_SCRIPT=$(abspath flow/rpu_slice/b0_route.tcl) RUN_LOG_NAME_STEM=6_0_b0_route
	$(b0_orfs) run RUN_SCRIPT=$(abspath flow/rpu_slice/b0_finish.tcl) RUN_LOG_NAME_STEM=6_1_b0_finish
	$(b0_orfs) do-6_report do-gds
	cp $(b0_results)/6_1_fill.sdc $(b0_results)/6_final.sdc
	@grep -h "^b0: " $(addprefix $(b0_logs)/,6_0_b0_changes.log 6_0_b0_eco.log 6_0_b0_route.log 6_1_b0_finish.log)

slice-b0: $(b0_results)/6_final.gds

# Moves of the B0 slice against the routed base
ECO_BASE_ODB ?= $(b0_source)/6_final.odb
ECO_ODB ?= $(b0_results)/6_final.odb

.PHONY: check-eco-moves check-eco-moves-case check-eco-clock-case

check-eco-moves:
	@mkdir -p $(check_work)
	@echo "eco moves: instances of $(ECO_ODB) against $(ECO_BASE_ODB)"
	@set -o pipefail; CHECK_BASE_ODB=$(ECO_BASE_ODB) CHECK_ECO_ODB=$(ECO_ODB) \
		$(check_openroad) scripts/checks/eco_moves.tcl 2>&1 | tee $(check_work)/eco_moves.log

# Cases that the move check must fail, both made from the base itself
check-eco-moves-case:
	@mkdir -p $(check_cases)
	CASE_ODB_IN=$(ECO_BASE_ODB) CASE_ODB_OUT=$(check_cases)/eco_moves.odb \
		$(check_openroad) tests/cases/eco_moves_shift.tcl
	$(call check_expect_failure,check-eco-moves,eco moves: FAIL .[0-9]+ of [0-9]+ base instances moved,ECO_ODB=$(check_cases)/eco_moves.odb)

check-eco-clock-case:
	@mkdir -p $(check_cases)
	CASE_ODB_IN=$(ECO_BASE_ODB) CASE_ODB_OUT=$(check_cases)/eco_clock.odb \
		$(check_openroad) tests/cases/eco_clock_shift.tcl
	$(call check_expect_failure,check-eco-moves,eco moves: clock tree cell or macro .* moved,ECO_ODB=$(check_cases)/eco_clock.odb,check-eco-clock)

# Sign-off's design descriptions of B0: the base's, with every RTL, bench
# and model file read from the patched copy
B0_DESIGNS := $(B0_DIR)/designs

$(B0_DESIGNS)/%.json: designs/%.json $(B0_SRC)/.patched
	@mkdir -p $(B0_DESIGNS)
	sed -E 's#"(rtl|tb|model)/#"$(B0_SRC)/\1/#' $< > $@
	@cmp -s <(grep -o '"+test=[^"]*"' $@ | tr -d '"') <(grep -v '^$$' $(B0_SRC)/tb/runs.txt) || { \
		echo "b0-designs: the run list of $< differs from the B0 bench's"; rm -f $@; exit 1; }

.PHONY: b0-designs
b0-designs: $(B0_DESIGNS)/rpu_slice.json $(B0_DESIGNS)/rpu_top.json
