# Partition outline

# Drop the synthesis buffers first, so that they do not count
remove_buffers

# Sum the synthesized cells and the memories
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the core fixed at RTL freeze, a whole number of sites and rows
# The plan derives it from the final cell area of the routed partition. The synthesized area is printed so that a
# synthesis that has grown beyond that estimate shows here first.
set core_width [expr {$::env(QUAD_CORE_SITES) * 0.48}]
set core_height [expr {$::env(QUAD_CORE_ROWS) * 3.78}]
set expected [expr {($cell_area * $::env(QUAD_CELL_GROWTH) + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.1f%% expected with growth %.2f" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $expected}] $::env(QUAD_CELL_GROWTH)]

# Leave ten sites and one row between the core and the pins
set margin_x 4.80
set margin_y 3.78
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
