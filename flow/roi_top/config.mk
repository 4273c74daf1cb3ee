# Top flow settings

# Design
export DESIGN_NAME = roi_top
export DESIGN_NICKNAME = roi_top
export PLATFORM = ihp-sg13g2
PARTITION_FILES = $(wildcard $(PROJECT_ROOT)/rtl/roi_quad*.sv $(PROJECT_ROOT)/rtl/roi_sram_*.sv)
export VERILOG_FILES ?= $(filter-out $(PARTITION_FILES),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/roi_top.func.sdc

# Partition abstract
# Every stage reads roi_quad as the abstract of the placed partition, synthesis too, which then keeps it as a black box.
export ADDITIONAL_LEFS = $(QUAD_ABSTRACT)/roi_quad.lef
export ADDITIONAL_SLOW_LIBS = $(QUAD_ABSTRACT)/roi_quad_slow.lib
export ADDITIONAL_FAST_LIBS = $(QUAD_ABSTRACT)/roi_quad_fast.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Cells that the late kit update bans
# Synthesis and every repair avoid them, and the routing stage swaps the drive-1 buffers that synthesis puts on
# assignments for their drive-2 twins.
export ECO_BANNED_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
  sg13g2_buf_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1
export DONT_USE_CELLS = $(ECO_BANNED_CELLS)

# Synthesis
# Map at the slow corner and aim 15% inside the link period.
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 5666
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# Keep the units and flatten the wrappers, clock gates and other modules under 600 gate equivalents into them
export SYNTH_MINIMUM_KEEP_SIZE = 600
# Optimize across the kept boundaries. Without it, Yosys left a register cell of the reader with an empty output
# connection and stopped on an assertion (rtlil.cc:88) in its check pass.
export SYNTH_OPT_HIER = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# Gate the slot manager's registers by their enables, since idle power counts their clock pins: they took 2.35 mW of
# the top's 12.5 mW idle power in run T6
export SYNTH_SCRIPT = $(FLOW_DIR)/common/synth_gated.tcl
export SYNTH_GATED_UNITS = roi_slot_manager*
export SYNTH_GATE_MIN_REGISTERS = 4

# Floorplan
export TOP_SPACING = 30.0
export TOP_SOUTH_STRIP = 210.0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/roi_top/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/roi_top/pins.tcl
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/routing.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export TAPCELL_TCL = $(FLOW_DIR)/roi_top/keepouts.tcl
# Replace the flip-flops by their scan twins ahead of the power grid, after which replacement has crashed
export PRE_TAPCELL_TCL = $(FLOW_DIR)/common/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/roi_top/pdn.tcl
# Feed the grid at the west and east edges only, then check the supplies
export POST_PDN_TCL = $(FLOW_DIR)/roi_top/supply_pins.tcl

# Placement
# Repair slews to 1.0 ns, 40% of the library's 2.5 ns limit. The framers spread along the south strip, and single-drive
# gates left on 1.5 mm nets slewed 2.4 ns and cost 2 ns of setup before any timing repair.
export SLEW_MARGIN = 60
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Three chains of core_clk registers and one of link_clk registers, stitched by location once the cells are placed.
# The partitions' chains reach their ports through the RTL.
export SCAN_CHAINS = core_clk:16,17,18 link_clk:19
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/global_placed.tcl

# Clock tree
# The core clock runs on a trunk of placed buffers from the root beside its pin to a leaf under each partition's clock
# pin, with a buffer every 400 um, so that every path from the root has the same buffers and length. The tree builder
# works only below the trunk, on the taps that take the top's own registers, behind the clock gates and on link_clk.
export CLOCK_TRUNK_CELL = sg13g2_buf_8
export CLOCK_PIN_CELL = sg13g2_buf_16
export CLOCK_TRUNK_SEGMENT = 400
export CLOCK_TRUNK_Y = 100
export CLOCK_GATE_CELL = sg13g2_slgcp_1
# The registers beside clock gates on one net take a tap buffer for each group within 500 um of the group's first
# register
export CLOCK_TAP_REACH = 500
export PRE_CTS_TCL = $(FLOW_DIR)/roi_top/clock_trunk.tcl
# Liberty's fanout limit of 8 binds the tree too, so a leaf takes at most 8 sinks and the tree gets a buffer every
# 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The tree stops at drive 8: with sg13g2_buf_16 in the list, the clock took 4.1 of the top's 7.1 mW idle in a trial
# at the tree stage, and 2.7 of 5.7 mW without it, for 0.25 ns of skew instead of 0.33 ns.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
# Balance the gated branches against each other, and each partition against the top's mean register arrival, with
# buffers of about 0.12 ns each at the slow corner
export CLOCK_DELAY_CELL = sg13g2_buf_2
export CLOCK_BALANCE_STEP = 0.12
export POST_CTS_TCL = $(FLOW_DIR)/roi_top/clock_balance.tcl
# Repair in POST_CTS_TCL instead, after the port budgets have been read again against the built tree. The stage has
# dropped SDC_FILE by then, so the constraints' path is passed as CLOCKED_SDC_FILE.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCKED_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.03

# Global route
# Place the partitions' antenna diodes and read the layer adjustments again before routing, and report the clocks
# and timing on the routed parasitics
export ANTENNA_DIODE_CELL = sg13g2_antennanp
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/roi_top/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/roi_top/routed.tcl

# Detailed route and finishing
# Decaps would add leakage to the idle power budget, so the rows are filled with plain fillers only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Partition layout
# The partition's abstract sits beside its results, and its GDS joins the top's once the partition is finished.
QUAD_GDS = $(abspath $(QUAD_ABSTRACT)/../results/6_final.gds)
export ADDITIONAL_GDS = $(wildcard $(QUAD_GDS))

# Repair on the routed database
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 10
# Clock pins slewing over 0.2 ns at the slow corner, about 130 ps at the typical corner that sign-off limits to 150 ps,
# get a larger driver and fail the stop rule
export ECO_CLOCK_SLEW = 0.2
# Buffer the nets that reach 95% of a slew or capacitance limit on the extracted wires, which the resizer's own
# estimate misses
export ECO_LIMIT_FRACTION = 0.95
export ECO_SETUP_MARGIN = 0.15
# Stop the rounds once setup and hold are met and no limit is broken
export ECO_SETUP_TARGET = 0.0
