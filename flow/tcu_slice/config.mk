export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = tcu_slice
export DESIGN_NICKNAME = tcu_slice

# Flops and clock buffers take the first flavour.
export ASAP7_USE_VT = LVT RVT SLVT

# SRAMS
SRAM_NAMES = fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# CORNERS
# The SRAMs have a typical view only, so it serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow SDC leaves scan_en free, so that shift paths get hold repair.
export SDC_FILE = $(PROJECT_ROOT)/constraints/tcu_slice_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# SYNTHESIS
SLICE_MODULES = tcu_slice tcu_slice_* tcu_merge tcu_pair_queue tcu_mac tcu_mac_* \
                tcu_row_update tcu_row_update_* tcu_sram_256x128 tcu_sram_256x32 tcu_clock_gate
export VERILOG_FILES ?= $(sort $(wildcard $(foreach module,$(SLICE_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)))
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# The core is sized from the routed area, not the synthesized one, at 54%
# and 1:2.5: about 15,200 um2 of cells, taps and SRAMs over 106.11 x 265.41 um
# (1,965 sites by 983 rows), with a margin of 2.16 um.
export DIE_AREA = 0 0 110.43 269.73
export CORE_AREA = 2.16 2.16 108.27 267.57
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.16
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 8
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl
# Sign-off's extraction read 333 ps on a 122-load select net that the
# flow's repair had left under the 320 ps limit, so repair keeps 20%.
export SLEW_MARGIN = 20
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# CLOCK TREE
# Timing is repaired in the post-tree hook, after the SDC is read again,
# because the port budgets count from the built tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/slice_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/slice_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_ROOT)/constraints/tcu_slice_flow.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# 100 ps at the slow corner is about 60 ps at the fast one, where the SRAMs'
# 50 ps hold binds.
export SRAM_CLOCK_ADVANCE = 100
# Clock gates whose registers lie further than this from the free
# registers' mean at SS get a buffer of their own on a better tree net.
export CLOCK_GATE_TOLERANCE = 8
export CLOCK_GATE_BUFFER = BUFx2_ASAP7_75t_L
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# The chains are stitched again along the tree from this port.
export SCAN_CLOCK_PORT = clk
export SCAN_HOP_LIMIT = 30
export SCAN_HOP_BUFFER = BUFx4_ASAP7_75t_L
# Sign-off's extraction read the slice's worst setup 8 ps below the flow's
# figure at global route (+5.2 against -2.9 ps), so repair keeps 12 ps.
export SETUP_SLACK_MARGIN = 12
# Flat timing reads a slice's hold 4 to 6 ps worse than the slice alone.
export HOLD_SLACK_MARGIN = 15

# ROUTING
export SKIP_REPORT_METRICS = 1
