# SLICE FLOW
# Each stage is keyed on the content of what it reads: the hash of its input
# files, of its own section of the configuration and of the key of the stage
# before it. A stage is done when build/flow/tcu_slice/keys holds a file of
# that name, so a change reruns the flow from the first stage that reads it.

SLICE_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
SLICE_BUILD := build/flow/tcu_slice
SLICE_KEYS := $(SLICE_BUILD)/keys
SLICE_RESULTS := $(SLICE_BUILD)/results
SLICE_REPORTS := $(SLICE_BUILD)/reports
SLICE_THREADS ?= 8
SLICE_CONFIG := flow/tcu_slice/config.mk

# The platform sets its own list of cells that synthesis must not use, so
# the flops with Q (DFFHQx4, which have no scan twin) are barred here.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SLICE_ORFS_ARGS := FLOW_HOME=$(SLICE_FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) \
	WORK_HOME=$(CURDIR)/$(SLICE_BUILD) RESULTS_DIR=$(CURDIR)/$(SLICE_RESULTS) \
	LOG_DIR=$(CURDIR)/$(SLICE_BUILD)/logs REPORTS_DIR=$(CURDIR)/$(SLICE_REPORTS) \
	OBJECTS_DIR=$(CURDIR)/$(SLICE_BUILD)/objects NUM_CORES=$(SLICE_THREADS) \
	DONT_USE_CELLS='$(SLICE_DONT_USE)' $(if $(SLICE_VERILOG_FILES),VERILOG_FILES='$(SLICE_VERILOG_FILES)')
SLICE_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(SLICE_FLOW_HOME)/Makefile $(SLICE_ORFS_ARGS)

# Hash of files by name and content, of the common part and one section
# of the configuration, and of further text
slice_key = $(shell { echo '$(3)'; \
	for file in $(sort $(1)); do echo "$$file"; cat "$$file"; done; \
	awk -v section='$(2)' '/^\# (SYNTHESIS|FLOORPLAN|PLACEMENT|CLOCK TREE|ROUTING)$$/ { current = substr($$0, 3) } current == "" || current == section' $(SLICE_CONFIG); \
	} | sha256sum | cut -c1-16)

SLICE_RTL := $(or $(SLICE_VERILOG_FILES),$(sort $(wildcard $(addprefix rtl/,tcu_slice*.sv tcu_merge.sv tcu_pair_queue.sv \
	tcu_mac*.sv tcu_row_update*.sv tcu_sram_256x128.sv tcu_sram_256x32.sv tcu_clock_gate.sv))))
SLICE_SDC := constraints/tcu_slice_flow.sdc constraints/tcu_slice_func.sdc
SLICE_FLOORPLAN_FILES := $(addprefix flow/scripts/,slice_pins.tcl edge_pins.tcl slice_macros.tcl scan_replace.tcl slice_pdn.tcl)
SLICE_GPL_FILES := flow/scripts/scan_stitch.tcl
SLICE_PLACE_FILES := flow/scripts/port_buffers.tcl flow/scripts/place_repair.tcl
SLICE_REPORT_FILES := flow/scripts/slice_report.tcl
SLICE_CTS_FILES := flow/scripts/slice_cts_pre.tcl flow/scripts/slice_cts_post.tcl flow/scripts/slice_clock_gates.tcl \
	flow/scripts/scan_restitch.tcl constraints/tcu_slice_flow.sdc

# The flow's arguments name the checkout's own folder, which the key leaves
# out, so that a checkout elsewhere finds the stages that it built.
SLICE_SYNTH_KEY := $(call slice_key,$(SLICE_RTL) $(SLICE_SDC),SYNTHESIS,$(subst $(CURDIR)/,,$(SLICE_ORFS_ARGS)))
SLICE_FLOORPLAN_KEY := $(call slice_key,$(SLICE_FLOORPLAN_FILES),FLOORPLAN,$(SLICE_SYNTH_KEY))
SLICE_GPL_KEY := $(call slice_key,$(SLICE_GPL_FILES),PLACEMENT,$(SLICE_FLOORPLAN_KEY))
SLICE_PLACE_KEY := $(call slice_key,$(SLICE_PLACE_FILES),PLACEMENT,$(SLICE_GPL_KEY))
SLICE_REPORT_KEY := $(call slice_key,$(SLICE_REPORT_FILES),,$(SLICE_PLACE_KEY))
SLICE_CTS_KEY := $(call slice_key,$(SLICE_CTS_FILES),CLOCK TREE,$(SLICE_PLACE_KEY))
SLICE_GRT_KEY := $(call slice_key,,ROUTING,$(SLICE_CTS_KEY))
SLICE_ROUTE_KEY := $(call slice_key,,ROUTING,route $(SLICE_GRT_KEY))
SLICE_FINAL_KEY := $(call slice_key,,ROUTING,final $(SLICE_ROUTE_KEY))

# One stage: name, key, ORFS steps, prerequisite stamp
define slice_stage
$(SLICE_KEYS)/$(1).$(2): | $(4)
	mkdir -p $(SLICE_KEYS)
	rm -f $(SLICE_KEYS)/$(1).*
	$$(SLICE_ORFS) $(3)
	touch $$@
endef

$(eval $(call slice_stage,synth,$(SLICE_SYNTH_KEY),do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call slice_stage,floorplan,$(SLICE_FLOORPLAN_KEY),do-floorplan,$(SLICE_KEYS)/synth.$(SLICE_SYNTH_KEY)))
$(eval $(call slice_stage,gpl,$(SLICE_GPL_KEY),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(SLICE_KEYS)/floorplan.$(SLICE_FLOORPLAN_KEY)))
$(eval $(call slice_stage,place,$(SLICE_PLACE_KEY),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(SLICE_KEYS)/gpl.$(SLICE_GPL_KEY)))
$(eval $(call slice_stage,cts,$(SLICE_CTS_KEY),do-4_1_cts do-4_cts,$(SLICE_KEYS)/place.$(SLICE_PLACE_KEY)))
$(eval $(call slice_stage,grt,$(SLICE_GRT_KEY),do-5_1_grt,$(SLICE_KEYS)/cts.$(SLICE_CTS_KEY)))
$(eval $(call slice_stage,route,$(SLICE_ROUTE_KEY),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(SLICE_KEYS)/grt.$(SLICE_GRT_KEY)))
$(eval $(call slice_stage,final,$(SLICE_FINAL_KEY),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(SLICE_KEYS)/route.$(SLICE_ROUTE_KEY)))

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-cts slice-grt slice-route slice-final \
	slice-report slice-early check-floorplan
slice-synth: $(SLICE_KEYS)/synth.$(SLICE_SYNTH_KEY)
slice-floorplan: $(SLICE_KEYS)/floorplan.$(SLICE_FLOORPLAN_KEY)
slice-gpl: $(SLICE_KEYS)/gpl.$(SLICE_GPL_KEY)
slice-place: $(SLICE_KEYS)/place.$(SLICE_PLACE_KEY)
slice-cts: $(SLICE_KEYS)/cts.$(SLICE_CTS_KEY)
slice-grt: $(SLICE_KEYS)/grt.$(SLICE_GRT_KEY)
slice-route: $(SLICE_KEYS)/route.$(SLICE_ROUTE_KEY)
slice-final: $(SLICE_KEYS)/final.$(SLICE_FINAL_KEY)
slice-report: $(SLICE_KEYS)/report.$(SLICE_REPORT_KEY)

# REPORT
# Timing at the slow corner, cell counts and a picture of the placed slice
$(SLICE_KEYS)/report.$(SLICE_REPORT_KEY): | $(SLICE_KEYS)/place.$(SLICE_PLACE_KEY)
	mkdir -p $(SLICE_REPORTS)
	rm -f $(SLICE_KEYS)/report.*
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(SLICE_REPORT_FILES) RUN_LOG_NAME_STEM=slice_report
	touch $@

# EARLY SIGN-OFF AND FLOORPLAN CHECK
# Both read the database of global placement, where the chains are stitched,
# so that CI can run them; give SLICE_CHECK_DB to check a later one.
SLICE_CHECK_DB ?= $(SLICE_RESULTS)/3_3_place_gp.odb

slice-early: slice-gpl
	signoff run signoff/tcu_slice.toml --early $(SLICE_CHECK_DB) --out build/signoff/tcu_slice.early

check-floorplan: slice-gpl
	env FLOORPLAN_DB=$(SLICE_CHECK_DB) FLOORPLAN_CONFIG=$(SLICE_CONFIG) \
		openroad -no_init -threads 2 -exit scripts/check_floorplan.tcl

# ECO TRIAL ON THE ROUTED SLICE
# The ECO stage of the top (flow/scripts/eco_route.tcl) with a small edit of
# each kind (flow/tcu_slice/eco_trial.tcl), on a copy of a routed slice.
# The slice's own results are only read.
SLICE_ECO := $(SLICE_BUILD)/eco_trial
SLICE_ECO_DB ?= $(SLICE_RESULTS)/5_route.odb
SLICE_SRAM_NAMES := $(shell sed -n 's/^SRAM_NAMES = //p' $(SLICE_CONFIG))
SLICE_SRAM_VIEWS := $(foreach name,$(SLICE_SRAM_NAMES),$(SLICE_FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
SLICE_MIN_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' $(SLICE_CONFIG))
SLICE_MAX_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' $(SLICE_CONFIG))
# M4 is the platform's lowest clock layer, and 0.25 the derating that the
# platform sets at the floorplan.
SLICE_ECO_ENV = FLOW_HOME=$(SLICE_FLOW_HOME) PROJECT_ROOT=$(CURDIR) ECO_REPORTS=$(SLICE_ECO) \
	ECO_IN=$(SLICE_ECO)/5_route_pre_eco.odb ECO_OUT=$(SLICE_ECO)/5_route.odb ECO_SPEF=$(SLICE_ECO)/routed.spef \
	ECO_SDC=constraints/tcu_slice_func.sdc ECO_DONT_USE='$(SLICE_DONT_USE)' \
	ECO_SLOW_VIEWS='$(SLICE_SRAM_VIEWS)' ECO_FAST_VIEWS='$(SLICE_SRAM_VIEWS)' ECO_EDITS=flow/tcu_slice/eco_trial.tcl \
	ECO_SIGNAL_LAYERS=$(SLICE_MIN_LAYER)-$(SLICE_MAX_LAYER) ECO_CLOCK_LAYERS=M4-$(SLICE_MAX_LAYER) ECO_ADJUSTMENT=0.25

.PHONY: slice-eco-trial
slice-eco-trial:
	test -f $(SLICE_ECO_DB)
	rm -rf $(SLICE_ECO)
	mkdir -p $(SLICE_ECO)
	cp $(SLICE_ECO_DB) $(SLICE_ECO)/5_route_pre_eco.odb
	$(SLICE_ECO_ENV) openroad -no_init -threads $(SLICE_THREADS) -exit flow/scripts/eco_extract.tcl \
		> $(SLICE_ECO)/extract.log 2>&1 || { tail -20 $(SLICE_ECO)/extract.log; exit 1; }
	$(SLICE_ECO_ENV) openroad -no_init -threads $(SLICE_THREADS) -exit flow/scripts/eco_route.tcl \
		> $(SLICE_ECO)/eco.log 2>&1 || { tail -20 $(SLICE_ECO)/eco.log; exit 1; }
	grep -E 'FLW-09(60|61|64|70|71|72)' $(SLICE_ECO)/eco.log
	python3 scripts/check_eco.py --reports $(SLICE_ECO)

# SRAM VIEWS FOR SIGN-OFF
# Copies of the kit's SRAM Liberty without power, since sign-off counts each
# SRAM at a fixed figure.
.PHONY: sram-views
sram-views: build/views/fakeram_256x128.lib build/views/fakeram7_256x32.lib

build/views/%.lib: scripts/sram_power_view.py
	mkdir -p build/views
	python3 scripts/sram_power_view.py $(SLICE_FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# SCAN INPUT STRUCTURE
# The proof behind the top's function-mode false path on the slices' scan
# inputs, on the latest slice database (in CI, global placement).
SLICE_SCAN_DB ?= $(lastword $(wildcard $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_RESULTS)/6_final.odb))

.PHONY: check-slice-scan-inputs
check-slice-scan-inputs:
	test -f "$(SLICE_SCAN_DB)"
	SLICE_DB=$(SLICE_SCAN_DB) openroad -no_init -threads 1 -exit scripts/check_slice_scan_inputs.tcl
