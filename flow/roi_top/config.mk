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
export PDN_TCL = $(FLOW_DIR)/roi_top/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/common/check_supply.tcl

# Placement
# Repair slews to 1.0 ns, 40% of the library's 2.5 ns limit. The framers spread along the south strip, and single-drive
# gates left on 1.5 mm nets slewed 2.4 ns and cost 2 ns of setup before any timing repair.
export SLEW_MARGIN = 60
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/check_placed.tcl
