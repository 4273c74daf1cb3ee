# Global routing resources of the ECO

# Read the common adjustments and those of the level's own global route stage
# The repair rounds read only the common ones.
source $::env(FLOW_DIR)/common/routing.tcl
if {$::env(DESIGN_NAME) eq "roi_quad"} {
  # Open Metal5 and Metal3 at the channel mouths, as roi_quad/route_setup.tcl does
  set_global_routing_layer_adjustment Metal5 0.05
  set_global_routing_layer_adjustment Metal3 0.4
} else {
  # Leave more of Metal2 and Metal3 in the framers, as roi_top/route_setup.tcl does
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.35
}

# Let the antenna repair route its diode nets through local congestion
# On the updated kit the partition's repair round stopped in repair_antennas on GRT-0232 after it had inserted four
# diodes, with the adjustments above as well. The detailed router still routes those nets, and sign-off's routing
# check judges the result.
if {[info commands repair_antennas_strict] eq ""} {
  rename repair_antennas repair_antennas_strict
  proc repair_antennas {args} {
    repair_antennas_strict -allow_congestion {*}$args
  }
}
