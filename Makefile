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
	signoff run signoff/tcu_slice.toml --only lock,design,bench,mutants,coverage,faults -j $(JOBS) --out build/signoff/ci/tcu_slice.bench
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
# the sign-off command at each level and on the revision, the hand-off and
# the own scripts, as steps that run side by side once the steps they read
# are done. A failing step does not stop the others, and the target fails
# at the end if any step did. Each step keeps its log beside its status in
# build/signoff/steps.
#
# SIGNOFF_PARALLEL caps the steps that run at once. At 3 the memory stays
# within 47 GB: the slice's detailed route (19 GB) runs alone, and the flat
# timing sessions (15 GB each) and the view checks run one after the other.
SIGNOFF_JOBS ?= 8
SIGNOFF_PARALLEL ?= 3
SIGNOFF_STEP_DIR := build/signoff/steps

# One step: name, make goals, steps it waits for
define signoff_step
SIGNOFF_STEPS += $(1)
$(SIGNOFF_STEP_DIR)/$(1): $(addprefix $(SIGNOFF_STEP_DIR)/,$(3))
	@start=$$$$(date +%s); \
	$$(MAKE) -j1 --no-print-directory $(2) > $$@.log 2>&1 && status=pass || status=FAIL; \
	printf '%-34s %-5s %4d min  %s\n' $(1) $$$$status $$$$(( ($$$$(date +%s) - start) / 60 )) "$$$$(date -u +%H:%M)" | tee $$@
endef

SIGNOFF_STEPS :=
ECO_CHECK = $(1) $(CHECKS_ECO_OVERRIDES)

$(eval $(call signoff_step,slice-final,slice-final,))
$(eval $(call signoff_step,check-reset-sim,check-reset-sim,))
$(eval $(call signoff_step,top-final,top-final,slice-final))
$(eval $(call signoff_step,signoff-slice,signoff-slice,slice-final))
$(eval $(call signoff_step,check-slice-scan-inputs,check-slice-scan-inputs,slice-final))
$(eval $(call signoff_step,handoff-tcu_slice,handoff-tcu_slice,slice-final))
$(eval $(call signoff_step,signoff-top,signoff-top,top-final))
$(eval $(call signoff_step,top-eco-revision-final,top-eco-revision-final,top-final))
$(eval $(call signoff_step,handoff-tcu,handoff-tcu HANDOFF_PREREQ_tcu=top-final,top-final handoff-tcu_slice))
$(eval $(call signoff_step,check-scan-shift,check-scan-shift,top-final))
$(eval $(call signoff_step,check-slvt,check-slvt,top-final))
$(eval $(call signoff_step,check-floorplan-targets,check-floorplan-targets,top-final))
$(eval $(call signoff_step,check-slice-views,check-slice-views,signoff-slice top-final))
$(eval $(call signoff_step,check-ir-split,check-ir-split,signoff-slice signoff-top))
$(eval $(call signoff_step,check-clocks,check-clocks,signoff-slice signoff-top))
$(eval $(call signoff_step,check-flat-timing,check-flat-timing,check-clocks))
$(eval $(call signoff_step,signoff-eco,signoff-eco,top-eco-revision-final))
$(eval $(call signoff_step,handoff-tcu_eco,handoff-tcu_eco HANDOFF_PREREQ_tcu_eco=top-eco-revision-final,top-eco-revision-final handoff-tcu_slice))
$(eval $(call signoff_step,check-eco,check-eco,top-eco-revision-final))
$(eval $(call signoff_step,check-eco-cells,check-eco-cells,top-eco-revision-final))
$(eval $(call signoff_step,check-eco-pins,check-eco-pins,top-eco-revision-final))
$(eval $(call signoff_step,check-views,check-views,handoff-tcu handoff-tcu_eco check-flat-timing))

# ECO revision's own checks
$(eval $(call signoff_step,eco-check-slvt,$(call ECO_CHECK,check-slvt),top-eco-revision-final))
$(eval $(call signoff_step,eco-check-floorplan-targets,$(call ECO_CHECK,check-floorplan-targets),top-eco-revision-final))
$(eval $(call signoff_step,eco-check-scan-shift-top,$(call ECO_CHECK,check-scan-shift-top),top-eco-revision-final))
$(eval $(call signoff_step,eco-check-ir-split,$(call ECO_CHECK,check-ir-split),signoff-slice signoff-eco))
$(eval $(call signoff_step,eco-check-clocks,$(call ECO_CHECK,check-clocks),signoff-slice signoff-eco check-flat-timing))
$(eval $(call signoff_step,eco-check-flat-timing,$(call ECO_CHECK,check-flat-timing),eco-check-clocks))

.PHONY: signoff signoff-slice signoff-top signoff-eco signoff-steps
signoff:
	@rm -rf $(SIGNOFF_STEP_DIR)
	@mkdir -p $(SIGNOFF_STEP_DIR)
	@echo "make signoff: $(words $(SIGNOFF_STEPS)) steps, $(SIGNOFF_PARALLEL) at a time, logs in $(SIGNOFF_STEP_DIR)"
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) signoff-steps
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		grep -q ' pass ' $(SIGNOFF_STEP_DIR)/$$step 2>/dev/null || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-steps: $(addprefix $(SIGNOFF_STEP_DIR)/,$(SIGNOFF_STEPS))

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
