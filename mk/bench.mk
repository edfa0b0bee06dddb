# TESTBENCH
# The runs are those of the sign-off bench, each started from the project
# root with the clock period added last.

SHELL := /bin/bash
BENCH_BUILD := build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.943
BENCH_TOP := tcu_tb
BENCH_FILES := tb/tcu_tb.sv
BENCH_RTL := $(sort $(wildcard rtl/*.sv))
BENCH_MODELS := $(sort $(wildcard tests/models/*.v))
BENCH_RUNS := test=directed test=saturate test=random,seed=1 test=random,seed=2 test=out_ready \
	test=core_reset test=ring_reset test=both_resets test=reset_phase test=config test=workload test=review
BENCH_PARAM_RUNS := test=directed test=random,seed=1 test=random,seed=2
BENCH_MULTIPLIERS := 16 24 32
BENCH_VERILATOR := verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	-Wno-ZERODLY --top-module $(BENCH_TOP)

# Builds the bench in folder $(1) from the RTL files $(2).
define bench_build
	mkdir -p $(1)
	$(BENCH_VERILATOR) -Mdir $(1)/obj -o $(BENCH_TOP) $(BENCH_FILES) $(2) $(BENCH_MODELS) > $(1)/build.log 2>&1 \
		|| { tail -30 $(1)/build.log; exit 1; }
endef

# Runs every run of $(2) with the binary in folder $(1) and prints one line each.
# A run passes when its last line is BENCH PASS and nothing failed.
define bench_runs
	@mkdir -p $(1)/logs
	@failures=0; \
	for run in $(2); do \
		arguments="+$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS)"; \
		log=$(1)/logs/$${run//[=,]/_}.log; \
		start=$$(date +%s.%N); \
		timeout 120 $(1)/obj/$(BENCH_TOP) $$arguments > $$log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
			last=$$(grep -v '^- \|^$$' $$log | tail -n 1); \
		else \
			last=$$(tail -n 1 $$log); \
		fi; \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
			printf '%-22s PASS %6.2f s\n' "$$run" $$seconds; \
		else \
			printf '%-22s FAIL %6.2f s  %s\n' "$$run" $$seconds "$$(grep -m1 'BENCH FAIL\|%Error\|Assertion' $$log || echo "exit $$code")"; \
			failures=$$((failures + 1)); \
		fi; \
		grep '^FIGURE\|^PROBE' $$log | sed 's/^/    /'; \
	done; \
	[ $$failures -eq 0 ]
endef

.PHONY: sim sim-build sim-params

sim-build:
	$(call bench_build,$(BENCH_BUILD),$(BENCH_RTL))

sim: sim-build
	$(call bench_runs,$(BENCH_BUILD),$(BENCH_RUNS))

# Other multiplier counts, outside the signed-off bench: the slice is copied
# with its default changed, because the top sets no parameter.
sim-params:
	@failures=0; \
	for count in $(BENCH_MULTIPLIERS); do \
		folder=$(BENCH_BUILD)/params/$$count; \
		mkdir -p $$folder; \
		sed -E '0,/parameter int MULTIPLIERS = [0-9]+/s//parameter int MULTIPLIERS = '$$count'/' rtl/tcu_slice.sv > $$folder/tcu_slice.sv; \
		grep -q "MULTIPLIERS = $$count" $$folder/tcu_slice.sv || { echo "no MULTIPLIERS default in rtl/tcu_slice.sv"; exit 1; }; \
		echo "MULTIPLIERS $$count"; \
		$(MAKE) --no-print-directory sim-param-run BENCH_PARAM_FOLDER=$$folder || failures=$$((failures + 1)); \
	done; \
	[ $$failures -eq 0 ]

.PHONY: sim-param-run
BENCH_PARAM_FILE ?= tcu_slice.sv
sim-param-run:
	$(call bench_build,$(BENCH_PARAM_FOLDER),$(filter-out rtl/$(BENCH_PARAM_FILE),$(BENCH_RTL)) $(BENCH_PARAM_FOLDER)/$(BENCH_PARAM_FILE))
	$(call bench_runs,$(BENCH_PARAM_FOLDER),$(BENCH_PARAM_RUNS))

# Pair queue depths, outside the signed-off bench: the slice is copied with its
# depth forced, and only the workload runs. The short queue starves the MAC at
# pass boundaries, so pair_cycles must read above 8.0 there and the run must
# fail on it, and the long one must not read below 8.0.
BENCH_QUEUE_SHORT := 4
BENCH_QUEUE_LONG := 64

.PHONY: sim-queue
sim-queue:
	@failures=0; \
	for depth in $(BENCH_QUEUE_SHORT) $(BENCH_QUEUE_LONG); do \
		folder=$(BENCH_BUILD)/queue/$$depth; \
		mkdir -p $$folder; \
		sed -E 's/localparam int PAIR_DEPTH = [^;]+;/localparam int PAIR_DEPTH = '$$depth';/' rtl/tcu_slice.sv > $$folder/tcu_slice.sv; \
		grep -q "PAIR_DEPTH = $$depth;" $$folder/tcu_slice.sv || { echo "no PAIR_DEPTH in rtl/tcu_slice.sv"; exit 1; }; \
		echo "PAIR_DEPTH $$depth"; \
		if $(MAKE) --no-print-directory sim-param-run BENCH_PARAM_FOLDER=$$folder BENCH_PARAM_RUNS=test=workload; then \
			[ $$depth = $(BENCH_QUEUE_SHORT) ] && { echo "    the starved MAC did not fail the run"; failures=$$((failures + 1)); }; \
		else \
			[ $$depth = $(BENCH_QUEUE_SHORT) ] && grep -q 'above the 8.0' $$folder/logs/test_workload.log || failures=$$((failures + 1)); \
		fi; \
		figure=$$(awk '/^FIGURE pair_cycles /{print $$3}' $$folder/logs/test_workload.log); \
		if [ -z "$$figure" ]; then \
			echo "    no pair_cycles figure"; failures=$$((failures + 1)); \
		elif [ $$depth = $(BENCH_QUEUE_SHORT) ] && ! awk "BEGIN{exit !($$figure > 8.0)}"; then \
			echo "    pair_cycles $$figure does not show the starved MAC"; failures=$$((failures + 1)); \
		elif [ $$depth = $(BENCH_QUEUE_LONG) ] && ! awk "BEGIN{exit !($$figure >= 8.0)}"; then \
			echo "    pair_cycles $$figure is below the MAC's bound"; failures=$$((failures + 1)); \
		fi; \
	done; \
	[ $$failures -eq 0 ]

# Review runs, outside the signed-off bench, one part each and with a probe
# bound into every slice: credits against beats, the merge's pass bound, and
# the MAC's idle cycles in each pass.
BENCH_REVIEW_PARTS := config early marker deal bounds walk

.PHONY: sim-review
sim-review:
	$(call bench_build,$(BENCH_BUILD)/review,$(BENCH_RTL) tb/tcu_slice_probe.sv)
	$(call bench_runs,$(BENCH_BUILD)/review,$(foreach part,$(BENCH_REVIEW_PARTS),test=review,part=$(part)))

# Faults of the review findings, outside the signed-off bench. Each copies one
# RTL file with one line changed as the finding describes, and the review part
# written for it must fail: a second end marker merged into the flag of its
# pair, the credits of a dropped parent and a popped entry merged into one,
# readout started on the slices' rd_done before the ninth end beat, and a
# look-ahead walk that needs the y and x children of its parent.
BENCH_FAULTS := marker_flag marker_credit early_readout walk_window
BENCH_FAULT_FILE_marker_flag := tcu_pair_queue.sv
BENCH_FAULT_PART_marker_flag := marker
BENCH_FAULT_EDIT_marker_flag := s/else if \(close_last\)/else if (close_last \&\& !close_last)/
BENCH_FAULT_FILE_marker_credit := tcu_slice_ingress.sv
BENCH_FAULT_PART_marker_credit := marker
BENCH_FAULT_EDIT_marker_credit := s/4.\(parent_pop\) \+ 4.\(parent_dropped\)/(parent_pop | parent_dropped)/
BENCH_FAULT_FILE_early_readout := tcu_tile_ctrl.sv
BENCH_FAULT_PART_early_readout := early
BENCH_FAULT_EDIT_early_readout := s/if \(passes_done\)/if (passes_done || all_done)/
BENCH_FAULT_FILE_walk_window := tcu_merge.sv
BENCH_FAULT_PART_walk_window := walk
BENCH_FAULT_EDIT_walk_window := s/(current_exists +<=) next_empty \? child_z\[11:10\] == 2.b00 : window_exists;/\1 window_exists;/

.PHONY: sim-faults
sim-faults:
	@failures=0; \
	$(foreach fault,$(BENCH_FAULTS), \
		folder=$(BENCH_BUILD)/faults/$(fault); \
		mkdir -p $$folder; \
		sed -E '$(BENCH_FAULT_EDIT_$(fault))' rtl/$(BENCH_FAULT_FILE_$(fault)) > $$folder/$(BENCH_FAULT_FILE_$(fault)); \
		if cmp -s rtl/$(BENCH_FAULT_FILE_$(fault)) $$folder/$(BENCH_FAULT_FILE_$(fault)); then \
			echo "$(fault): rtl/$(BENCH_FAULT_FILE_$(fault)) has no line to change"; failures=$$((failures + 1)); \
		else \
			echo "FAULT $(fault)"; \
			if $(MAKE) --no-print-directory sim-param-run BENCH_PARAM_FOLDER=$$folder \
				BENCH_PARAM_FILE=$(BENCH_FAULT_FILE_$(fault)) BENCH_PARAM_RUNS=test=review,part=$(BENCH_FAULT_PART_$(fault)); then \
				echo "    the fault was not caught"; failures=$$((failures + 1)); \
			fi; \
		fi;) \
	[ $$failures -eq 0 ]
