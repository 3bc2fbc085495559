# Ongara-HTR top

export DESIGN_NAME = htr_top
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export HTR_FLOW_DIR := $(PROJECT_DIR)/flow

# Sources and constraints
# The slice is a hardened block. Its RTL is left out, so that synthesis takes
# the slice from its Liberty view.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/htr_pkg.sv \
  $(filter-out %/htr_pkg.sv %/htr_slice.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/htr_top.sdc
export HTR_SDC_FILE = $(SDC_FILE)

# Slice views
SLICE_RESULTS ?= $(PROJECT_DIR)/build/htr_slice/results/ihp-sg13g2/htr_slice/base
export ADDITIONAL_LEFS = $(SLICE_RESULTS)/htr_slice.lef
export ADDITIONAL_SLOW_LIBS = $(SLICE_RESULTS)/htr_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SLICE_RESULTS)/htr_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(SLICE_RESULTS)/htr_slice_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(SLICE_RESULTS)/6_final.gds

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT = $(HTR_FLOW_DIR)/common/synth.tcl
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7350
export CLOCK_GATE_MIN_FLOPS = 4
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# Four slices stand on the west with channels of seven rows (26.46 um). West
# of them a strip six rows wide takes the lane and tuning port buffers and
# the lane inputs' hold cells (about 400 and 930), and the top's own logic
# fills a column on the east. A strip of three rows left 163 cells without a
# site after the clock tree's hold repair. At the specification's 61%, the
# top's 354,962 um2 of cells at global placement need 174.7 um of strip and
# column over their 3,330.18 um height, taken as 174.24 um on the site grid
# (61.2%). The die takes the slice's width from its LEF, with 20.16 um
# outside the core on either side for the ring.
export WEST_STRIP = 23.04

# Outline
# The column at 61% overflows at global routing, since the slices' own nets
# along it need most of its tracks. TOP_OUTLINE=routable selects a 292.8 um
# column, which routes, so that the checks of a routed top can run; it misses
# the utilization and die-area targets.
TOP_OUTLINE ?= target
ifeq ($(TOP_OUTLINE),target)
  export EAST_COLUMN = 151.2
else ifeq ($(TOP_OUTLINE),routable)
  export EAST_COLUMN = 292.8
else
  $(error TOP_OUTLINE is target or routable, not $(TOP_OUTLINE))
endif
SLICE_WIDTH := $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(SLICE_RESULTS)/htr_slice.lef 2>/dev/null)
ifeq ($(SLICE_WIDTH),)
  $(error no SIZE in $(SLICE_RESULTS)/htr_slice.lef, which sets the top's outline)
endif
CORE_UX := $(shell awk 'BEGIN {printf "%.2f", 20.16 + $(WEST_STRIP) + $(SLICE_WIDTH) + $(EAST_COLUMN)}')
DIE_UX := $(shell awk 'BEGIN {printf "%.2f", $(CORE_UX) + 20.16}')
export DIE_AREA = 0 0 $(DIE_UX) 3375.54
export CORE_AREA = 20.16 22.68 $(CORE_UX) 3352.86
export MAKE_TRACKS = $(HTR_FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(HTR_FLOW_DIR)/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(HTR_FLOW_DIR)/common/scan_replace.tcl
export SCAN_CHAINS = 3
export SCAN_CHAIN_CLOCKS = clk clk hclk
export SCAN_PORT_OFFSET = 12
export SCAN_STRIPE_UM = 100
export SLICE_CHANNEL = 26.46
export MACRO_PLACEMENT_TCL = $(HTR_FLOW_DIR)/htr_top/macros.tcl
# Rows are cut a channel's width above and below each slice, so that no
# cell is placed in the channels.
export MACRO_KEEPOUT_X = 0
export MACRO_KEEPOUT_Y = $(SLICE_CHANNEL)
export TAPCELL_TCL = $(HTR_FLOW_DIR)/common/rows.tcl
export PDN_TCL = $(HTR_FLOW_DIR)/htr_top/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(HTR_FLOW_DIR)/htr_top/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Placement
# The ports are buffered before the regions are drawn, so that the lane and
# tuning buffers can be held in the strip.
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(HTR_FLOW_DIR)/htr_top/regions.tcl
export PLACE_DENSITY = 0.70
export GPL_ROUTABILITY_DRIVEN = 1
# Buffers that timing-driven placement adds join no region.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(HTR_FLOW_DIR)/common/post_global_place.tcl
export POST_RESIZE_TCL = $(HTR_FLOW_DIR)/common/placed_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(HTR_FLOW_DIR)/common/region_cells.tcl
export POST_DETAIL_PLACE_TCL = $(HTR_FLOW_DIR)/common/placed_report.tcl

# Clock tree and repair
export PRE_CTS_TCL = $(HTR_FLOW_DIR)/htr_top/pre_cts.tcl
export SLICE_CLOCK_BUFFER = sg13g2_buf_16
export CLOCK_DELAY_CELL = sg13g2_buf_16
# The top's own registers hang behind a delay cell and a buffer at the root
# (clock_delay.tcl).
export CLOCK_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_buf_16
# The tree ignores the slices' latency, which the slices' own trees cover,
# and keeps its buffers off the slices. It gives its root nets no wider
# spacing: in the second pass, 253 such nets, most of them the event store's
# gated clocks, held most of the detailed router's last markers.
export CTS_ARGS = -sink_clustering_enable -distance_between_buffers 200 \
  -sink_clustering_size 8 -obstruction_aware -no_insertion_delay -apply_ndr none
# The hook after the tree repairs timing once the constraints are read again
# with the tree in place, so the stock repair before it is left out.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HTR_FLOW_DIR)/htr_top/post_cts.tcl
# A clock gate whose net spans more than this gets a buffer beside it
# (flow/htr_top/gate_buffers.tcl).
export TOP_GATE_BUFFER_UM = 300
export HOLD_SLACK_MARGIN = 0.03

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(HTR_FLOW_DIR)/htr_top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HTR_FLOW_DIR)/htr_top/post_global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Timing repair after routing
# The repair stage on the routed database reads its settings from eco.mk,
# which is no input of placement.
include $(PROJECT_DIR)/flow/htr_top/eco.mk
