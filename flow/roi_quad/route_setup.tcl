# Global route settings

# Read the layer adjustments again, and keep the banned cells out of the repairs at this stage
source $::env(FASTROUTE_TCL)
set_dont_use $::env(ECO_BANNED_CELLS)

# Open Metal5 for the channel mouths
# Every net into a channel between the memories enters through its east mouth, and there the horizontal demand
# reached the capacity of Metal3 and Metal5 by one track a routing cell. Metal5 carries no cell pins and is a fifth
# used, so it gets 0.05 in place of 0.15, while Metal3 keeps its room for pin access.
set_global_routing_layer_adjustment Metal5 0.05

# Open Metal3 a little at the mouths as well
# With the scan chains stitched, channel B's mouth overflowed on Metal5 by one track in three routing cells, while
# Metal3 stayed under half used, so Metal3 keeps 0.4 of its tracks for pin access in place of 0.5.
set_global_routing_layer_adjustment Metal3 0.4

# Keep signal wires off the memories on Metal5
# Metal5 over a memory is clear of the memory's own obstructions but carries the grid's straps. In run W1 the detailed
# router laid one net of channel A 350 um along bank 1 under the strap at its edge, where it could not leave without
# crossing the strap, and three shorts stayed. The plan routes no signal over a memory.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
