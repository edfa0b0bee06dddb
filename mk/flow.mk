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
	awk -v section='$(2)' '/^\# (SYNTHESIS|FLOORPLAN|PLACEMENT)$$/ { current = $$2 } current == "" || current == section' $(SLICE_CONFIG); \
	} | sha256sum | cut -c1-16)

SLICE_RTL := $(or $(SLICE_VERILOG_FILES),$(sort $(wildcard $(addprefix rtl/,tcu_slice*.sv tcu_merge.sv tcu_pair_queue.sv \
	tcu_mac*.sv tcu_row_update*.sv tcu_sram_256x128.sv tcu_sram_256x32.sv tcu_clock_gate.sv))))
SLICE_SDC := constraints/tcu_slice_flow.sdc constraints/tcu_slice_func.sdc
SLICE_FLOORPLAN_FILES := $(addprefix flow/scripts/,slice_pins.tcl edge_pins.tcl slice_macros.tcl scan_replace.tcl slice_pdn.tcl)
SLICE_GPL_FILES := flow/scripts/scan_stitch.tcl
SLICE_PLACE_FILES := flow/scripts/place_repair.tcl
SLICE_REPORT_FILES := flow/scripts/slice_report.tcl

SLICE_SYNTH_KEY := $(call slice_key,$(SLICE_RTL) $(SLICE_SDC),SYNTHESIS,$(SLICE_ORFS_ARGS))
SLICE_FLOORPLAN_KEY := $(call slice_key,$(SLICE_FLOORPLAN_FILES),FLOORPLAN,$(SLICE_SYNTH_KEY))
SLICE_GPL_KEY := $(call slice_key,$(SLICE_GPL_FILES),PLACEMENT,$(SLICE_FLOORPLAN_KEY))
SLICE_PLACE_KEY := $(call slice_key,$(SLICE_PLACE_FILES),PLACEMENT,$(SLICE_GPL_KEY))
SLICE_REPORT_KEY := $(call slice_key,$(SLICE_REPORT_FILES),,$(SLICE_PLACE_KEY))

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

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-report slice-early check-floorplan
slice-synth: $(SLICE_KEYS)/synth.$(SLICE_SYNTH_KEY)
slice-floorplan: $(SLICE_KEYS)/floorplan.$(SLICE_FLOORPLAN_KEY)
slice-gpl: $(SLICE_KEYS)/gpl.$(SLICE_GPL_KEY)
slice-place: $(SLICE_KEYS)/place.$(SLICE_PLACE_KEY)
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
