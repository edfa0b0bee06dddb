export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = tcu
export DESIGN_NICKNAME = tcu

# REVISION
# The flow places the base revision, and the ECO trial moves its output
# group on the placed database.
export TOP_REVISION = base
export SDC_FILE = $(PROJECT_ROOT)/constraints/tcu_func.sdc

# SOURCES
# The slice is a hardened macro here, so its own RTL stays out of synthesis.
TOP_SLICE_ONLY = tcu_slice% tcu_merge% tcu_pair_queue% tcu_mac% tcu_row_update% tcu_sram_%
TOP_VERILOG_FILES ?= $(filter-out $(addprefix $(PROJECT_ROOT)/rtl/,$(TOP_SLICE_ONLY)),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 943

# SLICE VIEWS
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/flow_top/slice_abstract
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/tcu_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/tcu_slice_slow.lib

# CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/tcu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/tcu_slice_fast.lib

# SYNTHESIS
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
# The die follows from the slice abstract: one row of eight slices with
# 12 um channels over a spine of 148 rows (40 um). With the chains every
# cross-section of the spine carries one copy of each bus, about 460 wires
# west of the centre and 590 east of it, against the 1,000 between the
# quarter points and the centre that needed 222 rows. The spine runs
# 9.5 um past the row of slices at each end, for an aspect of about
# 3.17:1.
export TOP_SPINE_ROWS = 148
export TOP_END_MARGIN = 9.5
TOP_AREA := $(shell tclsh $(FLOW_SCRIPTS)/top_die_area.tcl $(SLICE_VIEWS)/tcu_slice.lef $(TOP_SPINE_ROWS) $(TOP_END_MARGIN) 2>/dev/null)
export DIE_AREA = $(wordlist 1,4,$(TOP_AREA))
export CORE_AREA = $(wordlist 5,8,$(TOP_AREA))
# Placement regions, in um: height of the stage band at the top of the
# spine and the reach of each stage region past its slice's chain pins,
# extent of the centre region west and east of the die's centre, half
# width of the output register's region, and width of each requantizer
# band beside the centre region.
export TOP_STAGE_HEIGHT ?= 7
export TOP_STAGE_MARGIN ?= 3
export TOP_CENTRE_WEST ?= 65
export TOP_CENTRE_EAST ?= 65
export TOP_OUTPUT_HALF_WIDTH ?= 16.5
export TOP_REQUANT_WIDTH ?= 115
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/tcu/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/tcu/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/tcu/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/tcu/reserve.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The multipliers of the requantizer and the buses meet around the centre;
# at a density of 0.60 global routing overflowed there, in a spine that is
# a fifth full.
export PLACE_DENSITY = 0.40
# The spine has routing to spare, and routability inflation made the
# placer diverge around the regions.
export GPL_ROUTABILITY_DRIVEN = 0
# The timing-driven placer buffers nets in its first timing iteration and
# by default keeps those buffers. They join no placement region, so the
# placer set them outside every region: 1,387 of its 6,177 buffers lay
# more than 30 um beyond the pins of their nets, and the load enable of the
# output register ran to x 94 um and back. With 0, the placer only weights
# nets by timing, and the repair after global placement buffers them where
# their pins are.
export GPL_KEEP_OVERFLOW = 0
export SKIP_REPORT_METRICS = 1
# The top's own chains: three on clk, one on ring_clk. Chains 0 to 7 run
# through the slices in the RTL.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/tcu/post_global_place.tcl
export SCAN_CHAINS = 8:clk 9:clk 10:clk 11:ring_clk
export SCAN_SYNC_FIRST_STAGES = *stage1*
# High-fanout nets get trees of buffers by place ahead of the design
# repair, which would chain them (flow/scripts/fanout_trees.tcl).
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/scripts/fanout_trees.tcl
export FANOUT_TREE_MIN = 100
export FANOUT_TREE_GROUP = 16
export FANOUT_TREE_BUFFER = BUFx6f_ASAP7_75t_L
# Timing repair keeps every buffer. Removing them undid the trees and left
# long wires unbuffered: at placement, 27 removals took the worst slack
# from -145 to -329 ps, on a 400 um wire of the ring crossing's update
# (one BUFx12f stage of 492 ps).
export SKIP_BUFFER_REMOVAL = 1
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/tcu/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/tcu/join_regions.tcl
# The placement optimizer after legalization stays off: it moved cells out
# of the places that the regions had held them in.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/tcu/post_place_repair.tcl

# CLOCK TREE
# Timing is repaired in the post-tree hook, after the SDC is read again,
# because the port budgets count from the built tree.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/tcu/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/tcu/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_ROOT)/constraints/tcu_flow.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export TOP_CLOCK_DELAY_INVERTER = INVx8_ASAP7_75t_L
# The hook before the tree builds the trunks of clk and ring_clk and adds
# their taps to these arguments as -clk_nets. Leaf clusters are bounded
# to 20 sinks and 30 um: the stock builder sized them by the buffer's load
# limit, and one leaf of the ring clock spanned 92 um. The builder's repair
# of long clock wires is left out, because it put a buffer into the ring
# clock's trunk.
export CTS_ARGS = -sink_clustering_enable -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30
export TOP_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
# Heights of the trunks' horizontal runs and the longest branch between
# two trunk buffers, in um
export TOP_SLICE_TRUNK_Y = 36
export TOP_TRUNK_Y = 30
export TOP_RING_TRUNK_Y = 5
export TOP_TRUNK_SPAN = 130
export TOP_RING_TAP_WIDTH = 60
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
export TOP_SETUP_REPAIR_ITERATIONS = 300

# ROUTING
# Design and timing are repaired again on the global routes: in the first
# routed top, without that repair, sign-off found 1,437 pins over the slew
# limit at SS, setup at -159 ps and hold at -36 ps at FF, where the
# estimates after the tree had met both.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/tcu/grt_pre.tcl
# Derating of every routing layer for global routing, set by that hook
export TOP_GRT_ADJUSTMENT ?= 0.10
# Global routing still overflows around the centre after its extra
# iterations. Congestion is allowed in the first pass so that its report is
# written, but the stage's later incremental pass stops on it (GRT-0116).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -allow_congestion -verbose
SLICE_GDS ?= $(PROJECT_ROOT)/build/flow/tcu_slice/results/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
