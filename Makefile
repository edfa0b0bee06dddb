# Tongass TCU: build, test and sign-off entry points
SHELL := /bin/bash
.DEFAULT_GOAL := help
JOBS ?= 4

include $(sort $(wildcard mk/*.mk))

# SIGN-OFF CHECKS RUN IN CI
.PHONY: check-lock check-bench check-early ci help

check-lock:
	signoff lock

check-bench: sram-views
	signoff run signoff/tcu_slice.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/ci/tcu_slice.bench
	signoff run signoff/tcu.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/ci/tcu.bench

# The slice at global placement: constraints, macros, supplies. Function
# mode only, because OpenSTA passes no clock through a clock gate whose test
# enable is held at 1, which leaves shift mode's gated registers unclocked
# here; the early sign-off run judges shift mode.
check-gate: slice-gpl
	for mode in func; do \
		env GATE_DB=$(SLICE_RESULTS)/3_3_place_gp.odb GATE_SDC=constraints/tcu_slice_$$mode.sdc \
			FLOW_HOME=$(SLICE_FLOW_HOME) openroad -no_init -threads 2 -exit scripts/check_flow_gate.tcl \
			> build/flow/tcu_slice/gate_$$mode.log 2>&1 \
			|| { grep -v '^read_liberty' build/flow/tcu_slice/gate_$$mode.log | tail -30; exit 1; }; \
		grep '^check_flow_gate' build/flow/tcu_slice/gate_$$mode.log; \
	done

ci: check-bench check-reset-sim slice-gpl check-gate check-slice-scan-inputs check-early check-floorplan

# FULL SIGN-OFF
# Both levels from the sources to GDS, the ECO revision on the routed base,
# the sign-off command at each level and on the revision, then the own
# scripts. A failing step does not stop the others, and the target fails
# at the end if any step did.
SIGNOFF_JOBS ?= 8
SIGNOFF_STEPS ?= slice-final signoff-slice check-slice-scan-inputs top-final signoff-top top-eco-revision-final signoff-eco handoff \
	check-scan-shift check-reset-sim own-checks own-checks-eco

.PHONY: signoff signoff-slice signoff-top signoff-eco
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# SIGNOFF_RECORD=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_RECORD ?=

signoff-slice: sram-views slice-final
	signoff run signoff/tcu_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/tcu_slice

signoff-top: sram-views top-final power-sources
	signoff run signoff/tcu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/tcu

signoff-eco: sram-views top-eco-revision-final
	signoff run signoff/tcu_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/tcu_eco

help:
	@echo "make ci          checks that CI runs (bench, slice flow to global placement, early sign-off, floorplan)"
	@echo "make sim         own bench runs"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make slice-place slice flow through placement"
	@echo "make signoff     both levels and the ECO revision to GDS, sign-off and own scripts (hours)"
	@echo "make signoff-eco the ECO revision on the routed base, and its sign-off"

check-early: sram-views slice-early top-early

# The top's early check reads its synthesized netlist. In CI the slice is
# only globally placed, so its abstract comes from that database.
TOP_EARLY_SLICE_DB ?= $(firstword $(wildcard build/flow/tcu_slice/results/3_place.odb) build/flow/tcu_slice/results/3_3_place_gp.odb)

top-early: slice-gpl
	$(MAKE) --no-print-directory top-synth TOP_SLICE_DB=$(TOP_EARLY_SLICE_DB)
	signoff run signoff/tcu.toml --early build/flow_top/results/asap7/tcu/base/1_2_yosys.v --out build/signoff/tcu.early
