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

# Size a square core for the target utilization
# Scan, the clock tree and timing repair still come, so the synthesized cell area is grown by QUAD_CELL_GROWTH first.
set final_cell_area [expr {$cell_area * $::env(QUAD_CELL_GROWTH)}]
set core_side [expr {sqrt(($final_cell_area + $macro_area) / ($::env(QUAD_UTILIZATION) / 100.0))}]
puts [format "Outline: cells %.0f um2 (%.0f um2 expected), macros %.0f um2, core side %.1f um" \
  $cell_area $final_cell_area $macro_area $core_side]

# Round the core to whole sites and rows
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]

# Leave ten sites and one row between the core and the pins
set margin_x 4.80
set margin_y 3.78
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
