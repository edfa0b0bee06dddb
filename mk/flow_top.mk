# TOP LEVEL FLOW
# Each stage is keyed on the content of its inputs, never on file dates: a
# stage's key is the hash of its input files and of the key of the stage
# before it, and the stage is done when build/flow_top/keys holds a file
# of that name. Stages keep their databases under build/flow_top/results.

TOP_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
TOP_BUILD := build/flow_top
TOP_KEYS := $(TOP_BUILD)/keys
TOP_THREADS ?= 8
TOP_RESULTS = $(TOP_BUILD)/results/asap7/tcu
TOP_CONSTRAINTS ?= constraints

# Flops map to scan-ready DFFHQN only, and the platform sets this list
# itself, so it goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(TOP_FLOW_HOME)/Makefile \
	FLOW_HOME=$(TOP_FLOW_HOME) DESIGN_CONFIG=flow/tcu/config.mk WORK_HOME=$(TOP_BUILD) \
	NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	$(if $(TOP_VERILOG_FILES),TOP_VERILOG_FILES='$(TOP_VERILOG_FILES)')

# Hash of files by name and content, of one part of the ORFS configuration
# (the lines ahead of FLOORPLAN, or the FLOORPLAN or PLACEMENT section) and
# of further text
top_key = $(shell { echo '$(3)'; \
	for file in $(sort $(1)); do echo "$$file"; cat "$$file"; done; \
	awk -v section='$(2)' '/^\# (FLOORPLAN|PLACEMENT|CLOCK TREE|ROUTING)$$/ { current = substr($$0, 3) } current == section' flow/tcu/config.mk; \
	} | sha256sum | cut -c1-16)

# SLICE ABSTRACT
# The slice's own flow writes its database. The abstract is written one
# corner per session, from the slice SDC with input transitions in place of
# its driving cell: write_timing_model would count a driver on the clock
# into every arc, and a driver on a data input puts its delay into the
# slice's own port net, where the top's driver brings its own. The timer's
# constraints are scalars taken at one input transition, so each corner and
# pass (setup, hold) is written at every data input transition of
# TOP_SLICE_SLEWS, with the clock at the transition that the top's trunk
# gives the slice's clock pins (10 to 17 ps on the base revision of
# cbaa5f9, so 15). The timer also leaves out the derates, so each session
# times the slice's ports again with them, from the ideal clock edge at the
# slice's clock port. slice_view_merge.py joins the setup view at the
# largest transition with the hold view at the smallest, puts in those
# derated figures, divides the clock-to-output delays by the top's derates,
# which the top applies to those arcs, makes the largest transition the
# inputs' limit and the SDC's output load the outputs' limit beyond their
# own capacitance. view_tables.py then makes each constraint a table over
# the data input transition, since the top drives the pins at other
# transitions than the two scalars were taken at.
TOP_SLICE_RESULTS ?= build/flow/tcu_slice/results
# The top is built on the slice's final database alone. With a placed slice
# as the fallback, a slice route that had failed let the top build on views
# without the slice's tree, and its hold repair ran out of buffers.
TOP_SLICE_DB ?= $(TOP_SLICE_RESULTS)/6_final.odb
TOP_SLICE_SPEF ?= $(wildcard $(basename $(TOP_SLICE_DB)).spef)
TOP_SLICE_SDC ?= constraints/tcu_slice_func.sdc
TOP_SLICE_SLEWS := 5 10 20 40
TOP_SLICE_PIN_SLEW := 40
TOP_SLICE_HOLD_SLEW := 5
TOP_SLICE_CLOCK_SLEW := 15
TOP_SLICE_LOAD := $(shell sed -n 's/^set_load \([0-9.]*\) \[all_outputs\]$$/\1/p' $(TOP_SLICE_SDC))
TOP_ABSTRACT := $(TOP_BUILD)/slice_abstract
TOP_ABSTRACT_SCRIPT := flow/scripts/top_slice_abstract.tcl
TOP_ABSTRACT_MERGE := flow/scripts/slice_view_merge.py
TOP_ABSTRACT_TABLES := flow/scripts/view_tables.py
TOP_ABSTRACT_THREADS ?= 1
TOP_SLICE_VIEWS ?= $(TOP_ABSTRACT)
TOP_DERATE_EARLY := $(shell sed -n 's/^set_timing_derate -early \([0-9.]*\)$$/\1/p' $(TOP_CONSTRAINTS)/tcu_func.sdc)
TOP_DERATE_LATE := $(shell sed -n 's/^set_timing_derate -late \([0-9.]*\)$$/\1/p' $(TOP_CONSTRAINTS)/tcu_func.sdc)

ifeq ($(TOP_SLICE_VIEWS),$(TOP_ABSTRACT))
TOP_ABSTRACT_KEY := $(call top_key,$(TOP_SLICE_DB) $(TOP_SLICE_SPEF) $(TOP_SLICE_SDC) $(TOP_ABSTRACT_SCRIPT) $(TOP_ABSTRACT_MERGE) \
	$(TOP_ABSTRACT_TABLES),NONE,$(TOP_SLICE_SLEWS) $(TOP_SLICE_PIN_SLEW) $(TOP_SLICE_HOLD_SLEW) $(TOP_SLICE_CLOCK_SLEW) $(TOP_DERATE_EARLY) $(TOP_DERATE_LATE))
TOP_VIEWS_STAMP := $(TOP_KEYS)/abstract.$(TOP_ABSTRACT_KEY)
else
TOP_ABSTRACT_KEY := $(call top_key,$(wildcard $(TOP_SLICE_VIEWS)/tcu_slice*),NONE)
TOP_VIEWS_STAMP :=
endif

.PHONY: top-abstract
top-abstract: $(TOP_KEYS)/abstract.$(TOP_ABSTRACT_KEY)

# The eight sessions of a corner run side by side.
$(TOP_KEYS)/abstract.$(TOP_ABSTRACT_KEY):
	test -f $(TOP_SLICE_DB)
	test -n "$(TOP_DERATE_EARLY)" && test -n "$(TOP_DERATE_LATE)" && test -n "$(TOP_SLICE_LOAD)"
	test -n "$(filter $(TOP_SLICE_PIN_SLEW),$(TOP_SLICE_SLEWS))" && test -n "$(filter $(TOP_SLICE_HOLD_SLEW),$(TOP_SLICE_SLEWS))"
	rm -rf $(TOP_ABSTRACT)
	mkdir -p $(TOP_ABSTRACT) $(TOP_KEYS)
	for slew in $(TOP_SLICE_SLEWS); do \
		mkdir -p $(TOP_ABSTRACT)/$$slew; \
		sdc=$(TOP_ABSTRACT)/$$slew/tcu_slice_abstract.sdc; \
		sed -E "/set_driving_cell/ s/.*/set_input_transition $$slew [all_inputs -no_clocks]/" $(TOP_SLICE_SDC) > $$sdc; \
		! grep -q set_driving_cell $$sdc || exit 1; \
		grep -q "^set_input_transition $$slew \[all_inputs -no_clocks\]$$" $$sdc || exit 1; \
		sed -i -E 's/^set outside .*/set outside {-clock clk}/' $$sdc; \
		grep -q '^set outside {-clock clk}$$' $$sdc || exit 1; \
		echo 'set_input_transition $(TOP_SLICE_CLOCK_SLEW) [get_ports clk]' >> $$sdc; \
	done
	for corner in slow typical fast; do \
		sessions=""; \
		for pass in setup hold; do \
			for slew in $(TOP_SLICE_SLEWS); do \
				base=$$(test $$pass$$slew = hold$(TOP_SLICE_HOLD_SLEW) && echo yes); \
				FLOW_HOME=$(TOP_FLOW_HOME) TOP_SLICE_DB=$(TOP_SLICE_DB) TOP_SLICE_SPEF='$(TOP_SLICE_SPEF)' TOP_ABSTRACT=$(TOP_ABSTRACT) \
				TOP_ABSTRACT_OUT=$(TOP_ABSTRACT)/$$slew TOP_ABSTRACT_BASE=$$base TOP_CORNER=$$corner TOP_PASS=$$pass \
					openroad -no_init -threads $(TOP_ABSTRACT_THREADS) -exit $(TOP_ABSTRACT_SCRIPT) \
					> $(TOP_ABSTRACT)/$$slew/abstract_$${corner}_$$pass.log 2>&1 & \
				sessions="$$sessions $$!"; \
			done; \
		done; \
		for session in $$sessions; do \
			wait $$session || { tail -n 20 $(TOP_ABSTRACT)/*/abstract_$${corner}_*.log; exit 1; }; \
		done; \
		python3 $(TOP_ABSTRACT_MERGE) --setup-lib $(TOP_ABSTRACT)/$(TOP_SLICE_PIN_SLEW)/tcu_slice_$${corner}_setup.lib \
			--hold-lib $(TOP_ABSTRACT)/$(TOP_SLICE_HOLD_SLEW)/tcu_slice_$${corner}_hold.lib \
			--setup-figures $(TOP_ABSTRACT)/$(TOP_SLICE_PIN_SLEW)/tcu_slice_$${corner}_setup.derated \
			--hold-figures $(TOP_ABSTRACT)/$(TOP_SLICE_HOLD_SLEW)/tcu_slice_$${corner}_hold.derated \
			--max-transition $(TOP_SLICE_PIN_SLEW) --max-load $(TOP_SLICE_LOAD) \
			--top-early $(TOP_DERATE_EARLY) --top-late $(TOP_DERATE_LATE) --out $(TOP_ABSTRACT)/tcu_slice_$${corner}_scalar.lib || exit 1; \
		python3 $(TOP_ABSTRACT_TABLES) --lib $(TOP_ABSTRACT)/tcu_slice_$${corner}_scalar.lib \
			$(foreach slew,$(TOP_SLICE_SLEWS),--table $(slew) $(TOP_ABSTRACT)/$(slew)/tcu_slice_$${corner}_setup.derated \
				$(TOP_ABSTRACT)/$(slew)/tcu_slice_$${corner}_hold.derated) \
			--out $(TOP_ABSTRACT)/tcu_slice_$$corner.lib || exit 1; \
	done
	test -f $(TOP_ABSTRACT)/tcu_slice.lef
	rm -f $(TOP_KEYS)/abstract.*
	touch $@

# SYNTHESIS
TOP_CONFIG := flow/tcu/config.mk
# The top's sources, without the slice's own, which reach the top through
# its abstract
TOP_SLICE_ONLY := $(shell sed -n 's/^TOP_SLICE_ONLY = //p' $(TOP_CONFIG))
TOP_SPINE_ROWS := $(shell sed -n 's/^export TOP_SPINE_ROWS = //p' $(TOP_CONFIG))
TOP_RTL := $(or $(TOP_VERILOG_FILES),$(filter-out $(addprefix rtl/,$(TOP_SLICE_ONLY)),$(sort $(wildcard rtl/*.sv))))
TOP_SYNTH_KEY := $(call top_key,$(TOP_RTL) $(TOP_CONSTRAINTS)/tcu_func.sdc $(TOP_CONSTRAINTS)/tcu_flow.sdc,,$(TOP_DONT_USE) $(TOP_ABSTRACT_KEY))

.PHONY: top-synth
top-synth: $(TOP_KEYS)/synth.$(TOP_SYNTH_KEY)

$(TOP_KEYS)/synth.$(TOP_SYNTH_KEY): | $(TOP_VIEWS_STAMP)
	mkdir -p $(TOP_KEYS)
	rm -rf $(TOP_RESULTS)/base $(TOP_BUILD)/logs/asap7/tcu/base $(TOP_BUILD)/reports/asap7/tcu/base
	$(TOP_ORFS) TOP_REVISION=base SDC_FILE=$(TOP_CONSTRAINTS)/tcu_flow.sdc do-yosys-canonicalize do-yosys do-1_synth
	rm -f $(TOP_KEYS)/synth.*
	touch $@

# FLOORPLAN AND PLACEMENT
TOP_BASE_SDC := $(TOP_CONSTRAINTS)/tcu_func.sdc
# The flow's SDC leaves scan_en free, so that repair buffers its fan-out
# and shift paths get hold repair.
TOP_FLOW_SDC := $(TOP_CONSTRAINTS)/tcu_flow.sdc
TOP_ECO_SDC := $(TOP_CONSTRAINTS)/tcu_eco_func.sdc
TOP_FLOORPLAN_FILES := flow/tcu/floorplan.tcl flow/tcu/pins.tcl flow/tcu/pdn.tcl flow/tcu/reserve.tcl \
	flow/tcu/scan_swap.tcl flow/scripts/top_die_area.tcl flow/scripts/edge_pins.tcl flow/scripts/scan_replace.tcl
TOP_PLACE_FILES := flow/scripts/scan_stitch.tcl flow/scripts/fanout_trees.tcl flow/tcu/post_global_place.tcl flow/tcu/place_repair.tcl flow/tcu/join_regions.tcl \
	flow/tcu/release_regions.tcl \
	flow/tcu/post_place_repair.tcl
TOP_ECO_FILES := flow/scripts/top_eco_trial.tcl flow/tcu/pins.tcl flow/tcu/join_regions.tcl $(TOP_ECO_SDC)
TOP_REPORT_FILES := flow/scripts/top_report.tcl

TOP_FLOORPLAN_KEY := $(call top_key,$(TOP_FLOORPLAN_FILES) $(TOP_FLOW_SDC),FLOORPLAN,$(TOP_SYNTH_KEY))
TOP_PLACE_KEY_base := $(call top_key,$(TOP_PLACE_FILES),PLACEMENT,$(TOP_FLOORPLAN_KEY))

$(TOP_KEYS)/floorplan.$(TOP_FLOORPLAN_KEY): | $(TOP_KEYS)/synth.$(TOP_SYNTH_KEY)
	rm -f $(TOP_RESULTS)/base/[2-9]_* $(TOP_BUILD)/logs/asap7/tcu/base/[2-9]_*
	$(TOP_ORFS) TOP_REVISION=base SDC_FILE=$(TOP_FLOW_SDC) do-floorplan
	rm -f $(TOP_KEYS)/floorplan.*
	touch $@

$(TOP_KEYS)/place-base.$(TOP_PLACE_KEY_base): | $(TOP_KEYS)/floorplan.$(TOP_FLOORPLAN_KEY)
	rm -f $(TOP_RESULTS)/base/[3-9]_*
	$(TOP_ORFS) TOP_REVISION=base SDC_FILE=$(TOP_FLOW_SDC) do-place
	rm -f $(TOP_KEYS)/place-base.*
	touch $@

# CLOCK TREE, ROUTING, ECO AND FINISH
# The base revision only. The final stage streams the GDS with the slice's
# own GDS merged in.
TOP_CTS_FILES := flow/tcu/cts_pre.tcl flow/tcu/cts_post.tcl constraints/tcu_flow.sdc
TOP_CTS_KEY := $(call top_key,$(TOP_CTS_FILES),CLOCK TREE,$(TOP_PLACE_KEY_base))
TOP_GRT_KEY := $(call top_key,flow/tcu/grt_pre.tcl,ROUTING,$(TOP_CTS_KEY))
TOP_DRT_KEY := $(call top_key,,ROUTING,route $(TOP_GRT_KEY))
TOP_ECO_ROUTE_FILES := flow/scripts/eco_extract.tcl flow/scripts/eco_route.tcl flow/scripts/eco_attempts.sh flow/tcu/eco_repair.tcl $(TOP_BASE_SDC)
TOP_ECO_ROUTE_KEY := $(call top_key,$(TOP_ECO_ROUTE_FILES),ROUTING,eco $(TOP_DRT_KEY))
TOP_ECO2_FILES := flow/tcu/eco_repair_final.tcl
TOP_ECO2_KEY := $(call top_key,$(TOP_ECO2_FILES),ROUTING,eco2 $(TOP_ECO_ROUTE_KEY))
TOP_FINAL_KEY := $(call top_key,$(wildcard $(TOP_SLICE_RESULTS)/6_final.gds),ROUTING,final $(TOP_ECO2_KEY))

# One stage: name, key, ORFS steps, prerequisite stamp, further commands
define top_stage
$(TOP_KEYS)/$(1)-base.$(2): | $(4)
	rm -f $(TOP_KEYS)/$(1)-base.*
	$$(TOP_ORFS) TOP_REVISION=base SDC_FILE=$(TOP_FLOW_SDC) $(3)
	$(5)
	touch $$@
endef

# The route stage keeps its database as the ECO's input, so that the ECO
# always starts from the routes of the flow.
$(eval $(call top_stage,cts,$(TOP_CTS_KEY),do-4_1_cts do-4_cts,$(TOP_KEYS)/place-base.$(TOP_PLACE_KEY_base)))
$(eval $(call top_stage,grt,$(TOP_GRT_KEY),do-5_1_grt,$(TOP_KEYS)/cts-base.$(TOP_CTS_KEY)))
$(eval $(call top_stage,route,$(TOP_DRT_KEY),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_KEYS)/grt-base.$(TOP_GRT_KEY),\
	cp $(TOP_RESULTS)/base/5_route.odb $(TOP_RESULTS)/base/5_route_pre_eco.odb))
$(eval $(call top_stage,final,$(TOP_FINAL_KEY),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(TOP_KEYS)/eco2-base.$(TOP_ECO2_KEY)))

# ECO ON THE ROUTED TOP
# Timing and slew repair on the extracted routes (flow/tcu/eco_repair.tcl).
# The extraction runs in a session of its own, and the ECO reads the
# unextracted copy of the routed database and writes 5_route.odb for the
# final stage. Only the changed nets are routed again.
TOP_ECO_REPORTS := $(TOP_BUILD)/reports/base_eco
TOP_MIN_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' $(TOP_CONFIG))
TOP_MAX_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' $(TOP_CONFIG))
TOP_GRT_ADJUSTMENT := $(shell sed -n 's/^export TOP_GRT_ADJUSTMENT ?= //p' $(TOP_CONFIG))
# M4 is the platform's lowest clock layer.
TOP_ECO_ENV = FLOW_HOME=$(TOP_FLOW_HOME) PROJECT_ROOT=$(CURDIR) ECO_REPORTS=$(TOP_ECO_REPORTS) \
	ECO_IN=$(TOP_RESULTS)/base/5_route_pre_eco.odb ECO_OUT=$(TOP_RESULTS)/base/5_route.odb \
	ECO_SPEF=$(TOP_ECO_REPORTS)/routed.spef ECO_SDC=$(TOP_BASE_SDC) ECO_DONT_USE='$(TOP_DONT_USE)' \
	ECO_SLOW_VIEWS=$(TOP_SLICE_VIEWS)/tcu_slice_slow.lib ECO_FAST_VIEWS=$(TOP_SLICE_VIEWS)/tcu_slice_fast.lib \
	ECO_EDITS=flow/tcu/eco_repair.tcl ECO_SIGNAL_LAYERS=$(TOP_MIN_LAYER)-$(TOP_MAX_LAYER) \
	ECO_CLOCK_LAYERS=M4-$(TOP_MAX_LAYER) ECO_ADJUSTMENT=$(TOP_GRT_ADJUSTMENT) ECO_SE_RADIUS=10 ECO_PADDING=2

$(TOP_KEYS)/eco-base.$(TOP_ECO_ROUTE_KEY): | $(TOP_KEYS)/route-base.$(TOP_DRT_KEY)
	rm -f $(TOP_KEYS)/eco-base.*
	test -f $(TOP_RESULTS)/base/5_route_pre_eco.odb
	rm -rf $(TOP_ECO_REPORTS)
	mkdir -p $(TOP_ECO_REPORTS)
	$(TOP_ECO_ENV) openroad -no_init -threads $(TOP_THREADS) -exit flow/scripts/eco_extract.tcl \
		> $(TOP_ECO_REPORTS)/extract.log 2>&1 || { tail -20 $(TOP_ECO_REPORTS)/extract.log; exit 1; }
	$(TOP_ECO_ENV) flow/scripts/eco_attempts.sh $(TOP_THREADS) flow/scripts/eco_route.tcl
	grep -E 'FLW-09(60|61|64)' $(TOP_ECO_REPORTS)/eco.log
	python3 scripts/check_eco.py --reports $(TOP_ECO_REPORTS)
	cp $(TOP_RESULTS)/base/5_route.odb $(TOP_RESULTS)/base/5_route_eco1.odb
	touch $@

# SECOND ECO ROUND
# The first round repairs on placement estimates for the nets that it
# changes, and on the top of 89e622e it read setup +20.4 ps and hold
# +5.1 ps after its edits and -7.2 ps and -2.4 ps on their extraction. A
# second session on the first round's routes repairs again on their
# extraction (flow/tcu/eco_repair_final.tcl) and writes 5_route.odb for
# the final stage.
TOP_ECO2_REPORTS := $(TOP_BUILD)/reports/base_eco2
TOP_ECO2_ENV = $(subst $(TOP_ECO_REPORTS),$(TOP_ECO2_REPORTS),$(subst 5_route_pre_eco.odb,5_route_eco1.odb,$(subst \
	flow/tcu/eco_repair.tcl,flow/tcu/eco_repair_final.tcl,$(TOP_ECO_ENV))))

$(TOP_KEYS)/eco2-base.$(TOP_ECO2_KEY): | $(TOP_KEYS)/eco-base.$(TOP_ECO_ROUTE_KEY)
	rm -f $(TOP_KEYS)/eco2-base.* $(TOP_KEYS)/final-base.*
	test -f $(TOP_RESULTS)/base/5_route_eco1.odb
	rm -rf $(TOP_ECO2_REPORTS)
	mkdir -p $(TOP_ECO2_REPORTS)
	$(TOP_ECO2_ENV) openroad -no_init -threads $(TOP_THREADS) -exit flow/scripts/eco_extract.tcl \
		> $(TOP_ECO2_REPORTS)/extract.log 2>&1 || { tail -20 $(TOP_ECO2_REPORTS)/extract.log; exit 1; }
	$(TOP_ECO2_ENV) flow/scripts/eco_attempts.sh $(TOP_THREADS) flow/scripts/eco_route.tcl
	grep -E 'FLW-09(60|61|64|92|93)' $(TOP_ECO2_REPORTS)/eco.log
	python3 scripts/check_eco.py --reports $(TOP_ECO2_REPORTS)
	touch $@

.PHONY: top-cts top-grt top-detail-route top-eco-route top-eco2-route top-final
top-cts: $(TOP_KEYS)/cts-base.$(TOP_CTS_KEY)
top-grt: $(TOP_KEYS)/grt-base.$(TOP_GRT_KEY)
top-detail-route: $(TOP_KEYS)/route-base.$(TOP_DRT_KEY)
top-eco-route: $(TOP_KEYS)/eco-base.$(TOP_ECO_ROUTE_KEY)
top-eco2-route: $(TOP_KEYS)/eco2-base.$(TOP_ECO2_KEY)
top-final: $(TOP_KEYS)/final-base.$(TOP_FINAL_KEY)

# ECO REVISION
# The feature scratchpad's revision, on the routed base after its own ECO:
# the output group moves to the west third, the base route's repeaters go,
# the new route is buffered and the port paths are repaired under the
# revised budgets with the clock network held (flow/tcu/eco_revision.tcl).
# A first session takes the M6 reserve off a copy of the base, the same two
# sessions as the base's ECO then run the edits, and the flow's final steps
# write its GDS, netlist and SPEF into a results folder of its own. The
# edits write the ECO SDC as read, for the final report.
# The incremental global route of the revision ends with 100 to 250
# overflowing edges on M2 and M4 in the trials on the globally routed base,
# though M6 stays under a fifth used, and the base's ECO session stops on
# congestion. A run-time copy of that session lets it pass, so that the
# detailed router clears it, and the session still fails on any routing
# violation. The copy also routes by resistance (-resistance_aware), so that
# the revision's long lines take the spine's M6 tracks; the flags are part
# of the stage's key.
TOP_ECO_REVISION_GRT_FLAGS := -allow_congestion -resistance_aware
TOP_ECO_REVISION := eco_rev
TOP_ECO_REVISION_RESULTS := $(TOP_RESULTS)/$(TOP_ECO_REVISION)
TOP_ECO_REVISION_REPORTS := $(TOP_BUILD)/reports/$(TOP_ECO_REVISION)
TOP_ECO_REVISION_FILES := flow/tcu/eco_release.tcl flow/scripts/eco_extract.tcl flow/scripts/eco_route.tcl flow/scripts/eco_attempts.sh \
	flow/tcu/eco_revision.tcl flow/tcu/eco_empty_nets.tcl flow/scripts/edge_pins.tcl $(TOP_ECO_SDC) $(TOP_BASE_SDC)
TOP_ECO_REVISION_KEY := $(call top_key,$(TOP_ECO_REVISION_FILES),ROUTING,eco revision $(TOP_ECO_REVISION_GRT_FLAGS) $(TOP_ECO2_KEY))
TOP_ECO_FINAL_KEY := $(call top_key,$(wildcard $(TOP_SLICE_RESULTS)/6_final.gds),ROUTING,final $(TOP_ECO_REVISION_KEY))
TOP_ECO_REVISION_ENV = FLOW_HOME=$(TOP_FLOW_HOME) PROJECT_ROOT=$(CURDIR) ECO_REPORTS=$(TOP_ECO_REVISION_REPORTS) \
	ECO_BASE=$(TOP_RESULTS)/base/5_route.odb ECO_IN=$(TOP_ECO_REVISION_RESULTS)/5_route_base.odb \
	ECO_OUT=$(TOP_ECO_REVISION_RESULTS)/5_route.odb \
	ECO_SPEF=$(TOP_ECO_REVISION_REPORTS)/routed.spef ECO_SDC=$(TOP_ECO_SDC) ECO_DONT_USE='$(TOP_DONT_USE)' \
	ECO_SLOW_VIEWS=$(TOP_SLICE_VIEWS)/tcu_slice_slow.lib ECO_FAST_VIEWS=$(TOP_SLICE_VIEWS)/tcu_slice_fast.lib \
	ECO_EDITS=flow/tcu/eco_revision.tcl ECO_SIGNAL_LAYERS=$(TOP_MIN_LAYER)-$(TOP_MAX_LAYER) \
	ECO_CLOCK_LAYERS=M4-$(TOP_MAX_LAYER) ECO_ADJUSTMENT=$(TOP_GRT_ADJUSTMENT) ECO_SE_RADIUS=10 ECO_PADDING=2

$(TOP_KEYS)/eco-revision.$(TOP_ECO_REVISION_KEY): | $(TOP_KEYS)/eco2-base.$(TOP_ECO2_KEY)
	rm -f $(TOP_KEYS)/eco-revision.* $(TOP_KEYS)/final-eco-revision.*
	test -f $(TOP_RESULTS)/base/5_route.odb
	rm -rf $(TOP_ECO_REVISION_REPORTS) $(TOP_ECO_REVISION_RESULTS) $(TOP_BUILD)/logs/asap7/tcu/$(TOP_ECO_REVISION)
	mkdir -p $(TOP_ECO_REVISION_REPORTS) $(TOP_ECO_REVISION_RESULTS)
	$(TOP_ECO_REVISION_ENV) openroad -no_init -threads $(TOP_THREADS) -exit flow/tcu/eco_release.tcl \
		> $(TOP_ECO_REVISION_REPORTS)/release.log 2>&1 || { tail -20 $(TOP_ECO_REVISION_REPORTS)/release.log; exit 1; }
	$(TOP_ECO_REVISION_ENV) openroad -no_init -threads $(TOP_THREADS) -exit flow/scripts/eco_extract.tcl \
		> $(TOP_ECO_REVISION_REPORTS)/extract.log 2>&1 || { tail -20 $(TOP_ECO_REVISION_REPORTS)/extract.log; exit 1; }
	sed 's/^global_route -end_incremental /global_route -end_incremental $(TOP_ECO_REVISION_GRT_FLAGS) /' flow/scripts/eco_route.tcl \
		> $(TOP_ECO_REVISION_REPORTS)/eco_route.tcl
	grep -q -- '^global_route -end_incremental $(TOP_ECO_REVISION_GRT_FLAGS) ' $(TOP_ECO_REVISION_REPORTS)/eco_route.tcl
	$(TOP_ECO_REVISION_ENV) flow/scripts/eco_attempts.sh $(TOP_THREADS) $(TOP_ECO_REVISION_REPORTS)/eco_route.tcl
	grep -E 'FLW-09(6[0-4]|7[0-9])|GRT-0(096|115)' $(TOP_ECO_REVISION_REPORTS)/eco.log
	python3 scripts/check_eco.py --reports $(TOP_ECO_REVISION_REPORTS)
	$(TOP_ECO_REVISION_ENV) openroad -no_init -threads 1 -exit flow/tcu/eco_empty_nets.tcl \
		> $(TOP_ECO_REVISION_REPORTS)/empty_nets.log 2>&1 || { tail -20 $(TOP_ECO_REVISION_REPORTS)/empty_nets.log; exit 1; }
	cp $(TOP_ECO_REVISION_REPORTS)/eco_revision.sdc $(TOP_ECO_REVISION_RESULTS)/5_route.sdc
	touch $@

$(TOP_KEYS)/final-eco-revision.$(TOP_ECO_FINAL_KEY): | $(TOP_KEYS)/eco-revision.$(TOP_ECO_REVISION_KEY)
	rm -f $(TOP_KEYS)/final-eco-revision.*
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_REVISION) TOP_REVISION=eco SDC_FILE=$(TOP_FLOW_SDC) \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# A trial of the same edits on the base after global routing, with global
# routes for parasitics, written to a folder of its own
TOP_ECO_TRIAL_REPORTS := $(TOP_BUILD)/reports/$(TOP_ECO_REVISION)_grt
TOP_ECO_TRIAL_RESULTS := $(TOP_RESULTS)/$(TOP_ECO_REVISION)_grt
TOP_ECO_TRIAL_KEY := $(call top_key,flow/tcu/eco_release.tcl flow/scripts/eco_grt_trial.tcl flow/tcu/eco_revision.tcl flow/tcu/eco_empty_nets.tcl \
	flow/scripts/edge_pins.tcl $(TOP_ECO_SDC) $(TOP_BASE_SDC),ROUTING,eco trial $(TOP_GRT_KEY))
TOP_ECO_TRIAL_ENV = $(TOP_ECO_REVISION_ENV) ECO_REPORTS=$(TOP_ECO_TRIAL_REPORTS) ECO_BASE=$(TOP_RESULTS)/base/5_1_grt.odb \
	ECO_IN=$(TOP_ECO_TRIAL_RESULTS)/5_1_grt_base.odb ECO_OUT=$(TOP_ECO_TRIAL_RESULTS)/5_1_grt.odb

$(TOP_KEYS)/eco-revision-grt.$(TOP_ECO_TRIAL_KEY): | $(TOP_KEYS)/grt-base.$(TOP_GRT_KEY)
	rm -f $(TOP_KEYS)/eco-revision-grt.*
	rm -rf $(TOP_ECO_TRIAL_REPORTS) $(TOP_ECO_TRIAL_RESULTS)
	mkdir -p $(TOP_ECO_TRIAL_REPORTS) $(TOP_ECO_TRIAL_RESULTS)
	$(TOP_ECO_TRIAL_ENV) openroad -no_init -threads $(TOP_THREADS) -exit flow/tcu/eco_release.tcl \
		> $(TOP_ECO_TRIAL_REPORTS)/release.log 2>&1 || { tail -20 $(TOP_ECO_TRIAL_REPORTS)/release.log; exit 1; }
	$(TOP_ECO_TRIAL_ENV) openroad -no_init -threads $(TOP_THREADS) -exit flow/scripts/eco_grt_trial.tcl \
		> $(TOP_ECO_TRIAL_REPORTS)/trial.log 2>&1 || { tail -20 $(TOP_ECO_TRIAL_REPORTS)/trial.log; exit 1; }
	grep -E 'FLW-09(6[0-4]|7[0-9]|80)|GRT-0(096|115)' $(TOP_ECO_TRIAL_REPORTS)/trial.log
	$(TOP_ECO_TRIAL_ENV) openroad -no_init -threads 1 -exit flow/tcu/eco_empty_nets.tcl \
		> $(TOP_ECO_TRIAL_REPORTS)/empty_nets.log 2>&1 || { tail -20 $(TOP_ECO_TRIAL_REPORTS)/empty_nets.log; exit 1; }
	grep FLW-0969 $(TOP_ECO_TRIAL_REPORTS)/empty_nets.log
	touch $@

.PHONY: top-eco-revision top-eco-revision-final top-eco-revision-grt
top-eco-revision: $(TOP_KEYS)/eco-revision.$(TOP_ECO_REVISION_KEY)
top-eco-revision-final: $(TOP_KEYS)/final-eco-revision.$(TOP_ECO_FINAL_KEY)
top-eco-revision-grt: $(TOP_KEYS)/eco-revision-grt.$(TOP_ECO_TRIAL_KEY)

# Picture of the revision's spine from the output group to the centre, with
# the cells that it added (named eco_*) in orange, written to
# runs/img/top_eco_revision.png
.PHONY: top-eco-picture
top-eco-picture: $(TOP_KEYS)/final-eco-revision.$(TOP_ECO_FINAL_KEY)
	PICTURE_DB=$(TOP_ECO_REVISION_RESULTS)/6_final.odb PICTURE_SHAPES=$(TOP_ECO_REVISION_REPORTS)/layout_shapes.txt \
		openroad -no_init -threads 1 -exit flow/scripts/eco_picture.tcl
	$${PYTHON_EXE:-python3} flow/tcu/picture.py $(TOP_ECO_REVISION_REPORTS)/layout_shapes.txt runs/img/top_eco_revision.png \
		240 0 540 45 1800 270

# Picture of the routed base ahead of its final stage, with the ECO reserve
# hatched, written to runs/img/top_route_base.png
.PHONY: top-picture
top-picture: $(TOP_KEYS)/final-base.$(TOP_FINAL_KEY)
	mkdir -p $(TOP_BUILD)/reports/picture_base
	FLOW_HOME=$(TOP_FLOW_HOME) TOP_DB=$(TOP_RESULTS)/base/5_route.odb TOP_SDC=$(TOP_BASE_SDC) TOP_REVISION=base \
	TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) TOP_REPORTS=$(TOP_BUILD)/reports/picture_base \
		openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_REPORT_FILES) \
		> $(TOP_BUILD)/reports/picture_base/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/reports/picture_base/picture.log; exit 1; }
	$${PYTHON_EXE:-python3} flow/tcu/picture.py $(TOP_BUILD)/reports/picture_base/layout_shapes.txt runs/img/top_route_base.png

# ECO TRIAL
# The ECO revision's pins and budgets on the placed base, as the ECO will
# take the routed base: registers and clock stay, and only the output
# paths are buffered and sized again.
TOP_PLACE_KEY_eco := $(call top_key,$(TOP_ECO_FILES),NONE,$(TOP_PLACE_KEY_base))

$(TOP_KEYS)/place-eco.$(TOP_PLACE_KEY_eco): | $(TOP_KEYS)/place-base.$(TOP_PLACE_KEY_base)
	mkdir -p $(TOP_RESULTS)/eco $(TOP_BUILD)/logs/asap7/tcu/eco
	FLOW_HOME=$(TOP_FLOW_HOME) PROJECT_ROOT=$(CURDIR) FLOW_SCRIPTS=$(CURDIR)/flow/scripts TOP_SPINE_ROWS=$(TOP_SPINE_ROWS) \
	TOP_BASE_DB=$(TOP_RESULTS)/base/3_place.odb TOP_ECO_DB=$(TOP_RESULTS)/eco/3_place.odb \
	TOP_SDC=$(TOP_ECO_SDC) TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
		openroad -no_init -threads $(TOP_THREADS) -exit flow/scripts/top_eco_trial.tcl \
		> $(TOP_BUILD)/logs/asap7/tcu/eco/3_eco_trial.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/asap7/tcu/eco/3_eco_trial.log; exit 1; }
	rm -f $(TOP_KEYS)/place-eco.*
	touch $@

# REPORTS
# Slow-corner timing, area, channels and a picture of each placed revision,
# and the same timing on global routes, which are not written back.
define top_report
TOP_REPORT_KEY_$(1) := $$(call top_key,$$(TOP_REPORT_FILES) flow/tcu/picture.py,NONE,$$(TOP_PLACE_KEY_$(1)))
TOP_ROUTE_KEY_$(1) := $$(call top_key,$$(TOP_REPORT_FILES),NONE,route $$(TOP_PLACE_KEY_$(1)))

$$(TOP_KEYS)/report-$(1).$$(TOP_REPORT_KEY_$(1)): | $$(TOP_KEYS)/place-$(1).$$(TOP_PLACE_KEY_$(1))
	mkdir -p $$(TOP_BUILD)/reports/$(1)
	FLOW_HOME=$$(TOP_FLOW_HOME) TOP_DB=$$(TOP_RESULTS)/$(1)/3_place.odb TOP_SDC=$(2) TOP_REVISION=$(1) \
	TOP_SLICE_VIEWS=$$(TOP_SLICE_VIEWS) TOP_REPORTS=$$(TOP_BUILD)/reports/$(1) \
		openroad -no_init -threads $$(TOP_THREADS) -exit $$(TOP_REPORT_FILES) \
		> $$(TOP_BUILD)/reports/$(1)/place_timing.log 2>&1 || { tail -20 $$(TOP_BUILD)/reports/$(1)/place_timing.log; exit 1; }
	python3 flow/tcu/picture.py $$(TOP_BUILD)/reports/$(1)/layout_shapes.txt $$(TOP_BUILD)/reports/$(1)/layout.png
	cat $$(TOP_BUILD)/reports/$(1)/summary.txt $$(TOP_BUILD)/reports/$(1)/worst_paths.txt
	rm -f $$(TOP_KEYS)/report-$(1).*
	touch $$@

$$(TOP_KEYS)/route-$(1).$$(TOP_ROUTE_KEY_$(1)): | $$(TOP_KEYS)/place-$(1).$$(TOP_PLACE_KEY_$(1))
	mkdir -p $$(TOP_BUILD)/reports/$(1)_route
	FLOW_HOME=$$(TOP_FLOW_HOME) TOP_DB=$$(TOP_RESULTS)/$(1)/3_place.odb TOP_SDC=$(2) TOP_REVISION=$(1) \
	TOP_SLICE_VIEWS=$$(TOP_SLICE_VIEWS) TOP_REPORTS=$$(TOP_BUILD)/reports/$(1)_route TOP_GLOBAL_ROUTE=1 \
		openroad -no_init -threads $$(TOP_THREADS) -exit $$(TOP_REPORT_FILES) \
		> $$(TOP_BUILD)/reports/$(1)_route/route_timing.log 2>&1 || { tail -20 $$(TOP_BUILD)/reports/$(1)_route/route_timing.log; exit 1; }
	cat $$(TOP_BUILD)/reports/$(1)_route/summary.txt $$(TOP_BUILD)/reports/$(1)_route/worst_paths.txt
	rm -f $$(TOP_KEYS)/route-$(1).*
	touch $$@
endef

$(eval $(call top_report,base,$(TOP_BASE_SDC)))
$(eval $(call top_report,eco,$(TOP_ECO_SDC)))

.PHONY: top-floorplan top-place top-place-eco top-report top-report-eco top-route top-route-eco top-check-floorplan
top-floorplan: $(TOP_KEYS)/floorplan.$(TOP_FLOORPLAN_KEY)
top-place: $(TOP_KEYS)/place-base.$(TOP_PLACE_KEY_base)
top-place-eco: $(TOP_KEYS)/place-eco.$(TOP_PLACE_KEY_eco)
top-report: $(TOP_KEYS)/report-base.$(TOP_REPORT_KEY_base)
top-report-eco: $(TOP_KEYS)/report-eco.$(TOP_REPORT_KEY_eco)
top-route: $(TOP_KEYS)/route-base.$(TOP_ROUTE_KEY_base)
top-route-eco: $(TOP_KEYS)/route-eco.$(TOP_ROUTE_KEY_eco)

# FLOORPLAN CHECK
top-check-floorplan: top-place top-place-eco
	TOP_SPINE_ROWS=$(TOP_SPINE_ROWS) TOP_DB=$(TOP_RESULTS)/base/3_place.odb TOP_REVISION=base openroad -no_init -exit scripts/check_top_floorplan.tcl
	TOP_SPINE_ROWS=$(TOP_SPINE_ROWS) TOP_DB=$(TOP_RESULTS)/eco/3_place.odb TOP_REVISION=eco openroad -no_init -exit scripts/check_top_floorplan.tcl

# POWER SOURCES
# The top's feed points for sign-off follow its M7 straps, so they are
# written from the floorplan into the committed signoff/tcu_power.toml.
.PHONY: power-sources
power-sources: $(TOP_KEYS)/floorplan.$(TOP_FLOORPLAN_KEY)
	POWER_DB=$(TOP_RESULTS)/base/2_floorplan.odb POWER_SOURCES=signoff/tcu_power.toml \
		openroad -no_init -threads 1 -exit scripts/power_sources.tcl

# HAND-OFF VIEWS
# For the slice and both revisions of the top: GDS, abstract LEF, final
# netlist, SPEF of each extraction corner, SDC of each mode, and a Liberty
# view for each mode at SS, TT and FF. Netlist and SPEFs are sign-off's
# where its layout is the flow's final database, else the flow's own
# (one extraction for every corner).
# The views are written as the slice's views for the top are (SLICE
# ABSTRACT): one corner and pass a session, setup with the data inputs at
# 40 ps, hold at 5 ps, the clock at 15 ps, joined by slice_view_merge.py
# with the derated figures of each session (the slice's outputs limited to
# its SDC's load beyond the pin). Each pass also runs with the
# data inputs at every transition of HANDOFF_SLEWS, and view_tables.py
# makes each setup and hold constraint a table over that transition: the
# next level drives the pins at other transitions than the two scalars
# were taken at (a top's view missed flat timing by 6.8 ps on scan_in).
# The top's views read the slice's hand-off views of the same mode, so the
# top keeps its own timing as sign-off checks it and the sessions stay
# small; make check-views holds each view against flat timing.
HANDOFF := build/handoff
HANDOFF_THREADS ?= 1
HANDOFF_SLEWS := $(TOP_SLICE_SLEWS)
HANDOFF_TABLES := flow/scripts/view_tables.py
HANDOFF_CORNERS := SS TT FF
HANDOFF_SCRIPT := flow/scripts/handoff_views.tcl

HANDOFF_RESULTS_tcu_slice = $(TOP_SLICE_RESULTS)
HANDOFF_RESULTS_tcu = $(TOP_RESULTS)/base
HANDOFF_RESULTS_tcu_eco = $(TOP_ECO_REVISION_RESULTS)
HANDOFF_SDC_tcu_slice := func=$(TOP_CONSTRAINTS)/tcu_slice_func.sdc shift=$(TOP_CONSTRAINTS)/tcu_slice_shift.sdc
HANDOFF_SDC_tcu := func=$(TOP_CONSTRAINTS)/tcu_func.sdc shift=$(TOP_CONSTRAINTS)/tcu_shift.sdc
HANDOFF_SDC_tcu_eco := func=$(TOP_CONSTRAINTS)/tcu_eco_func.sdc shift=$(TOP_CONSTRAINTS)/tcu_shift.sdc
HANDOFF_BLOCKS_tcu_slice :=
HANDOFF_BLOCKS_tcu := tcu_slice
HANDOFF_BLOCKS_tcu_eco := tcu_slice
HANDOFF_LOAD_tcu_slice := --max-load $(TOP_SLICE_LOAD)
HANDOFF_PREREQ_tcu_slice ?= slice-final
HANDOFF_PREREQ_tcu ?= top-final handoff-tcu_slice
HANDOFF_PREREQ_tcu_eco ?= top-eco-revision-final handoff-tcu_slice

# One level: name
define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_PREREQ_$(1))
	test -f $$(HANDOFF_RESULTS_$(1))/6_final.odb && test -f $$(HANDOFF_RESULTS_$(1))/6_final.gds
	test -n "$(TOP_DERATE_EARLY)" && test -n "$(TOP_DERATE_LATE)"
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/sessions
	signoff=build/signoff/$(1); \
	if cmp -s $$$$signoff/layout/final.odb $$(HANDOFF_RESULTS_$(1))/6_final.odb \
		&& test -f $$$$signoff/layout/final.v && test -f $$$$signoff/parasitics/SS.spef \
		&& test -f $$$$signoff/parasitics/TT.spef && test -f $$$$signoff/parasitics/FF.spef; then \
		echo "handoff $(1): netlist and SPEFs of sign-off"; \
		cp $$$$signoff/layout/final.v $(HANDOFF)/$(1)/$(1).v; \
		for corner in $(HANDOFF_CORNERS); do cp $$$$signoff/parasitics/$$$$corner.spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef; done; \
	else \
		echo "handoff $(1): no sign-off outputs of this layout, netlist and SPEF of the flow"; \
		cp $$(HANDOFF_RESULTS_$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v; \
		for corner in $(HANDOFF_CORNERS); do cp $$(HANDOFF_RESULTS_$(1))/6_final.spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef; done; \
	fi
	cp $$(HANDOFF_RESULTS_$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	test -n "$(filter $(TOP_SLICE_PIN_SLEW),$(HANDOFF_SLEWS))" && test -n "$(filter $(TOP_SLICE_HOLD_SLEW),$(HANDOFF_SLEWS))"
	for entry in $$(HANDOFF_SDC_$(1)); do \
		mode=$$$${entry%%=*}; sdc=$$$${entry#*=}; \
		for slew in $(HANDOFF_SLEWS); do \
			mkdir -p $(HANDOFF)/$(1)/sessions/$$$$slew; \
			for pass in setup hold; do \
				python3 flow/scripts/view_sdc.py --sdc $$$$sdc --kind $$$$pass --pin-slew $$$$slew \
					--hold-slew $$$$slew --clock-slew $(TOP_SLICE_CLOCK_SLEW) \
					--out $(HANDOFF)/$(1)/sessions/$$$$slew/$(1)_$$$${mode}_$$$$pass.sdc || exit 1; \
			done; \
		done; \
		for corner in $(HANDOFF_CORNERS); do \
			for pass in setup hold; do \
				sessions=""; \
				for slew in $(HANDOFF_SLEWS); do \
					base=$$$$(test $$$$pass$$$$slew = hold$(TOP_SLICE_HOLD_SLEW) && echo yes); \
					FLOW_HOME=$(TOP_FLOW_HOME) VIEW_NAME=$(1)_$$$$mode VIEW_CORNER=$$$$corner VIEW_PASS=$$$$pass \
					VIEW_OUT=$(HANDOFF)/$(1)/sessions/$$$$slew VIEW_DB=$$(HANDOFF_RESULTS_$(1))/6_final.odb \
					VIEW_SDC=$(HANDOFF)/$(1)/sessions/$$$$slew/$(1)_$$$${mode}_$$$$pass.sdc VIEW_SPEF=$(HANDOFF)/$(1)/$(1)_$$$$corner.spef \
					VIEW_LIBS="$$(foreach block,$$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$$(block)/$$(block)_$$$${mode}_$$$$corner.lib)" \
					VIEW_LEF=$$$$(test $$$$mode$$$$corner$$$$base = funcSSyes && echo $(HANDOFF)/$(1)/$(1).lef) \
					VIEW_REFERENCE=$$$$(test $$$$corner$$$$base = SSyes && echo $(HANDOFF)/$(1)/sessions/$(1)_$$$$mode.reference) \
						openroad -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPT) \
						> $(HANDOFF)/$(1)/sessions/$$$$slew/$(1)_$$$${mode}_$$$${corner}_$$$$pass.log 2>&1 & \
					sessions="$$$$sessions $$$$!"; \
				done; \
				for session in $$$$sessions; do \
					wait $$$$session || { tail -n 20 $(HANDOFF)/$(1)/sessions/*/$(1)_$$$${mode}_$$$${corner}_$$$$pass.log; exit 1; }; \
				done; \
			done; \
			python3 $(TOP_ABSTRACT_MERGE) --setup-lib $(HANDOFF)/$(1)/sessions/$(TOP_SLICE_PIN_SLEW)/$(1)_$$$${mode}_$$$${corner}_setup.lib \
				--hold-lib $(HANDOFF)/$(1)/sessions/$(TOP_SLICE_HOLD_SLEW)/$(1)_$$$${mode}_$$$${corner}_hold.lib \
				--setup-figures $(HANDOFF)/$(1)/sessions/$(TOP_SLICE_PIN_SLEW)/$(1)_$$$${mode}_$$$${corner}_setup.derated \
				--hold-figures $(HANDOFF)/$(1)/sessions/$(TOP_SLICE_HOLD_SLEW)/$(1)_$$$${mode}_$$$${corner}_hold.derated \
				--max-transition $(TOP_SLICE_PIN_SLEW) $$(HANDOFF_LOAD_$(1)) --top-early $(TOP_DERATE_EARLY) --top-late $(TOP_DERATE_LATE) \
				--out $(HANDOFF)/$(1)/sessions/$(1)_$$$${mode}_$$$${corner}_scalar.lib || exit 1; \
			python3 $(HANDOFF_TABLES) --lib $(HANDOFF)/$(1)/sessions/$(1)_$$$${mode}_$$$${corner}_scalar.lib \
				$$(foreach slew,$(HANDOFF_SLEWS),--table $$(slew) $(HANDOFF)/$(1)/sessions/$$(slew)/$(1)_$$$${mode}_$$$${corner}_setup.derated \
					$(HANDOFF)/$(1)/sessions/$$(slew)/$(1)_$$$${mode}_$$$${corner}_hold.derated) \
				--out $(HANDOFF)/$(1)/$(1)_$$$${mode}_$$$$corner.lib || exit 1; \
		done; \
		python3 flow/scripts/view_sdc.py --sdc $$$$sdc --kind handoff --reference $(HANDOFF)/$(1)/sessions/$(1)_$$$$mode.reference \
			--out $(HANDOFF)/$(1)/$(1)_$$$$mode.sdc || exit 1; \
	done
	ls -l $(HANDOFF)/$(1)
endef
$(foreach level,tcu_slice tcu tcu_eco,$(eval $(call handoff_level,$(level))))

.PHONY: handoff
handoff: handoff-tcu_slice handoff-tcu handoff-tcu_eco
