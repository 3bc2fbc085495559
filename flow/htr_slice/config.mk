# Ongara-HTR slice

export DESIGN_NAME = htr_slice
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export HTR_FLOW_DIR := $(PROJECT_DIR)/flow

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/htr_pkg.sv \
  $(filter-out %/htr_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/htr_slice.sdc
export HTR_SDC_FILE = $(SDC_FILE)

# SRAM views from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Synthesis and single-corner steps read the slow corner.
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
# The outline keeps standard cells near 56% of the core less the SRAMs, scan
# flops and placement repair included. Synthesis with four kernels gave
# 742,700 um2 after scan replacement, and repair added 6% at eight kernels.
# The allocator's stored lane contexts then took the placed cells from 54.7%
# to 58.6% of a 2,024.64 um outline, so the slice grew to 2,106.72 um. The
# slot-phase retune added about 1,500 cells, most of them in the allocator,
# and left the placed cells at 57.2% of that outline, where global routing
# kept 8 overflows at the boundary between the lanes and the kernels after
# 30 rounds. The slice is therefore as wide as the outline limit of
# 1.74 mm2 allows (2,140.8 x 812.7 um, 1,739,828 um2). The aspect ratio lets
# four slices stack into a die near 1.5:1.
export DIE_AREA = 0 0 2140.8 812.7
export CORE_AREA = 2.88 3.78 2137.92 808.92
export MAKE_TRACKS = $(HTR_FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(HTR_FLOW_DIR)/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(HTR_FLOW_DIR)/common/scan_replace.tcl
export SCAN_CHAINS = 3
export SCAN_CHAIN_CLOCKS = clk clk clk
export SCAN_PORT_OFFSET = 0
export SCAN_STRIPE_UM = 100
export MACRO_PLACEMENT_TCL = $(HTR_FLOW_DIR)/htr_slice/macros.tcl
export MACRO_KEEPOUT_X = 10
# The floorplan check judges each side at global placement, where the
# kernel side holds a few percent more than its synthesized cells. With the
# allocator fenced with the lanes, a growth of 1.06 balanced the two sides
# (fourteenth pass: 58.4% and 58.6%). With only the lanes, the table's
# wrapper and the allocator's launch registers in the region, 1.06 left the
# region at 59.6% (scratch placement), and 1.03 gives 58.3% in the region
# and 58.4% outside it (fifteenth pass).
export REGION_EAST_GROWTH = 1.03
export MACRO_KEEPOUT_Y = 11.34
export TAPCELL_TCL = $(HTR_FLOW_DIR)/common/rows.tcl
export PDN_TCL = $(HTR_FLOW_DIR)/htr_slice/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(HTR_FLOW_DIR)/htr_slice/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Wire model and electrical margins for repair before routing
# Estimates take sign-off's corners (flow/common/wire_rc.tcl). Repair before
# routing aims at 40% of the kit's 2.5 ns slew limit and 80% of its load
# limits, since on the thirteenth pass one-drive repair buffers that met the
# limits on the estimate drove up to 0.50 pF of routed wire with 3.15 ns
# edges, and the repair stage on the routed database could not catch up.
export LAYER_PARASITICS_FILE = $(HTR_FLOW_DIR)/common/wire_rc.tcl
export SLEW_MARGIN = 60
export CAP_MARGIN = 20

# Placement
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(HTR_FLOW_DIR)/common/post_global_place.tcl
export POST_RESIZE_TCL = $(HTR_FLOW_DIR)/common/placed_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(HTR_FLOW_DIR)/common/region_cells.tcl
export POST_DETAIL_PLACE_TCL = $(HTR_FLOW_DIR)/common/placed_report.tcl

# Clock tree and repair
export PRE_CTS_TCL = $(HTR_FLOW_DIR)/common/pre_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HTR_FLOW_DIR)/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(HTR_FLOW_DIR)/htr_slice/pre_global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Timing repair after routing
# The repair stage on the routed database reads its settings from eco.mk,
# which is no input of placement.
include $(PROJECT_DIR)/flow/htr_slice/eco.mk
