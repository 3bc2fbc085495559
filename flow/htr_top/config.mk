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
# Four slices of 2106.72 x 812.7 um stand on the west with channels of seven
# rows (26.46 um), an 80.64 um strip for the lane registers and a 292.8 um
# east column. The fenced strip takes only the lane registers, so the rest
# of the top fills the column. At 146.4 and 166.56 um the clock tree's
# buffers beside the event store found no legal site (DPL-0036), and at
# 196.8 um the global router overflowed there. With a 40.32 um strip the
# lane nets overflowed Metal2 in the strip (1,517 overflows after four
# rounds), and at 80.64 um the top routes with none.
export DIE_AREA = 0 0 2520.48 3375.54
export CORE_AREA = 20.16 22.68 2500.32 3352.86
export MAKE_TRACKS = $(HTR_FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(HTR_FLOW_DIR)/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(HTR_FLOW_DIR)/common/scan_replace.tcl
export SCAN_CHAINS = 3
export SCAN_CHAIN_CLOCKS = clk clk hclk
export SCAN_PORT_OFFSET = 12
export SCAN_STRIPE_UM = 100
export SLICE_CHANNEL = 26.46
export WEST_STRIP = 80.64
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
# The east column holds nearly all of the top's cells, so the placer's target
# is set for the column alone.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
# Buffers that timing-driven placement adds join no fence, and the placer
# then pushes those on the lane nets out of the west strip.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(HTR_FLOW_DIR)/common/post_global_place.tcl
export POST_RESIZE_TCL = $(HTR_FLOW_DIR)/common/placed_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(HTR_FLOW_DIR)/common/region_cells.tcl
# Buffers on the few nets that cross to the west strip can be left over a
# slice, far from any row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {5000 400}
export POST_DETAIL_PLACE_TCL = $(HTR_FLOW_DIR)/common/placed_report.tcl

# Clock tree and repair
export PRE_CTS_TCL = $(HTR_FLOW_DIR)/htr_top/pre_cts.tcl
export CLOCK_DELAY_CELL = sg13g2_buf_16
export CLOCK_DELAY_STAGES = 1
# The west strip hangs on a trunk through the middle channel, fed from the
# root like the slices, since the strip's own tree is as deep as the delay
# line. Its wire is 1 um wide from Metal3 up.
export CLOCK_TRUNK_SOURCE = clk
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TRUNK_WIDTH = Metal2 0.2 Metal3 1.0 Metal4 1.0 Metal5 1.0 TopMetal1 1.64
export CLOCK_TRUNK_SPACING = Metal2 0.21 Metal3 0.5 Metal4 0.5 Metal5 0.5 TopMetal1 1.64
# The tree ignores the slices' latency, which the slices' own trees cover,
# and keeps its buffers off the slices. The trunk's net is marked do-not-touch,
# which clock-net repair would break (RSZ-3006), so that repair is left out.
# The tree gives its root nets no wider spacing: in the second pass, 253 such
# nets, most of them the event store's gated clocks, held most of the
# detailed router's last markers (shorts on Metal2 at the column's east edge).
# The trunk keeps its own rule.
export CTS_ARGS = -sink_clustering_enable -distance_between_buffers 200 \
  -sink_clustering_size 8 -obstruction_aware -no_insertion_delay -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HTR_FLOW_DIR)/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03

# Routing
# Slew repair puts wire buffers along the routes over the slices, where no
# row is, and the legalizer then stops (DPL-0036). The top skips it at
# global routing and in the repair stage on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(HTR_FLOW_DIR)/htr_top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HTR_FLOW_DIR)/htr_top/post_global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Timing repair after routing
# repair_design stays out for the wire buffers named above. Clock nets are
# split and overloaded drivers upsized in place all the same.
export ECO_ROUNDS = 1
export ECO_REPAIR_DESIGN = 0
export ECO_MAX_FANOUT = 8
export ECO_SETUP_MARGIN = 0.05
