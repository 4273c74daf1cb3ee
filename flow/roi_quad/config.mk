# Partition flow settings

# Design
export DESIGN_NAME = roi_quad
export DESIGN_NICKNAME = roi_quad
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/roi_quad*.sv)) \
  $(addprefix $(PROJECT_ROOT)/rtl/,roi_sram_512x64.sv roi_sram_256x64.sv roi_clock_gate.sv roi_reset_stage.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/roi_quad.func.sdc

# Memories
SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(FLOW_VIEWS)/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(FLOW_VIEWS)/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(FLOW_VIEWS)/$(name)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Cells that the late kit update bans
# Synthesis and every repair avoid them, and the routing stage swaps the drive-1 buffers that synthesis puts on
# assignments for their drive-2 twins, so that the update changes no cell and only re-times the design.
export ECO_BANNED_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
  sg13g2_buf_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1
export DONT_USE_CELLS = $(ECO_BANNED_CELLS)

# Synthesis
# Map at the slow corner and aim 15% inside the period, so that scan and the tree have room.
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 7083
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# Keep the units and flatten the wrappers, clock gates and other modules under 600 gate equivalents into them
export SYNTH_MINIMUM_KEEP_SIZE = 600
# Optimize across the kept boundaries. Without it, Yosys left a register cell of the reader with an empty output
# connection and stopped on an assertion (rtlil.cc:88) in its check pass.
export SYNTH_OPT_HIER = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The outline is fixed at RTL freeze: a core of 3,384 sites by 430 rows (1,624.32 x 1,625.40 um) holds the routed
# partition's 704,345 um2 of cells and 693,590 um2 of memories at 53%. The growth from synthesized to final cell area
# only reports the utilization that a synthesis can expect.
export QUAD_CORE_SITES = 3384
export QUAD_CORE_ROWS = 430
export QUAD_UTILIZATION = 53
export QUAD_CELL_GROWTH = 1.45
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/roi_quad/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/roi_quad/pins.tcl
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/routing.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/roi_quad/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/roi_quad/keepouts.tcl
# Replace the flip-flops by their scan twins ahead of the power grid, after which replacement has crashed
export PRE_TAPCELL_TCL = $(FLOW_DIR)/common/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/roi_quad/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/common/check_supply.tcl

# Wire parasitics
# Every stage from placement on estimates wires with the layers' values of the kit's extraction on the routed
# partition, in place of the platform's, which gave Metal5 less than half its extracted capacitance.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/roi_quad/layer_rc.tcl

# Placement
# Repair slew and capacitance with margins. Extracted wires in the channels slewed up to 4 ns where the global
# route's estimate stayed under the library's 2.5 ns, and the memories' inputs allow only 0.6 ns.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Bound the placer's step at 1.02 in place of the stock 1.05. The channel and north band regions reach an overflow
# under 0.2 in the first iterations, while the core's wire length still grows threefold, so a small rise of a region's
# overflow reads as a divergence (GPL-0307). At 1.05 and 1.03 it stopped the placement, at 1.04 the routability pass
# spread the cells by 96% and cost 1.1 ns of slack, and at 1.02 the placer ends with the wire length of the stock step.
export MAX_PLACE_STEP_COEF = 1.02
# Four chains of core_clk registers, stitched by location once the cells are placed
export SCAN_CHAINS = core_clk:0,1,2,3
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/global_placed.tcl
# Clear the channels of stray cells and release their regions before legalization, so that later buffers may go there
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/roi_quad/placed.tcl

# Clock tree
# Liberty's fanout limit of 8 binds the tree too, so a leaf takes at most 8 sinks and the trunk gets a buffer every
# 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The tree stops at drive 8. With the tree builder's default, 1,131 of the release 1.0 partition's tree buffers were
# of drive 16 and took 19.3 of its 50.5 mW at full load in the tree stage, where a leaf drives at most eight clock pins.
# Splits of clock nets after the tree take drive 8 too.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CLOCK_SPLIT_CELL = sg13g2_buf_8
export PRE_CTS_TCL = $(FLOW_DIR)/roi_quad/clock_sinks.tcl
export POST_CTS_TCL = $(FLOW_DIR)/roi_quad/clock_taps.tcl
# Repair in POST_CTS_TCL instead, after the port budgets have been read again against the built tree. The stage has
# dropped SDC_FILE by then, so the constraints' path is passed as CLOCKED_SDC_FILE.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCKED_SDC_FILE = $(SDC_FILE)
# Repair hold to a small margin only, since every hold buffer counts against the 10% area limit
export HOLD_SLACK_MARGIN = 0.03
# The repair rounds give the registers that capture input ports 0.2 ns of hold uncertainty, the constraints' 0.05 ns
# and 0.15 ns for the port budgets' reference register, which the flow and sign-off choose apart (0.105 ns in the
# late update's partition of the 1.1 record run); see flow/common/port_hold.tcl. The top leaves it unset: its port
# registers kept +0.024 ns of hold or more at sign-off in release 1.0, and hold buffers on the pixel bus would add
# idle power.
export PORT_HOLD_UNCERTAINTY = 0.2

# Global route
# Read the layer adjustments again before routing, and report the clocks and timing on the routed parasitics
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/roi_quad/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/roi_quad/routed.tcl

# Detailed route and finishing
# Decaps would add leakage to the idle power budget, so the rows are filled with plain fillers only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Repair on the routed database
# Repair the routed partition on extracted wires, scaled for each corner as sign-off scales them, with small margins
# on slew and capacitance and 0.4 ns on setup for the frozen design's 0.25 ns, which the late update's wire
# capacitance takes back. Each round routes the block again, which moved the worst path by up to 0.45 ns.
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 10
# Clock pins slewing over 0.2 ns at the slow corner, about 130 ps at the typical corner that sign-off limits to 150 ps,
# get a larger driver and fail the stop rule
export ECO_CLOCK_SLEW = 0.2
# Buffer the nets that reach 95% of a slew or capacitance limit on the extracted wires, which the resizer's own
# estimate misses
export ECO_LIMIT_FRACTION = 0.95
export ECO_SETUP_MARGIN = 0.4
# Stop the rounds once setup keeps the 0.25 ns that the late update needs, hold is met and no limit is broken
export ECO_SETUP_TARGET = 0.25
