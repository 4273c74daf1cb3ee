# Top outline

# Size the die around four partitions in a row and the south strip
set master [[ord::get_db] findMaster roi_quad]
if {$master eq "NULL"} {
  error "Outline: no roi_quad abstract is loaded"
}
set quad_width [ord::dbu_to_microns [$master getWidth]]
set quad_height [ord::dbu_to_microns [$master getHeight]]

# Take the spacing in whole tracks and the south strip in whole rows, so that the partitions' pins land on the top's
# tracks and no channel or margin is wider than the spacing
set spacing_x [expr {floor($::env(TOP_SPACING) / 0.48) * 0.48}]
set spacing_y [expr {floor($::env(TOP_SPACING) / 0.42) * 0.42}]
set south_strip [expr {ceil($::env(TOP_SOUTH_STRIP) / 3.78) * 3.78}]
set die_width [expr {4 * $quad_width + 5 * $spacing_x}]
set die_height [expr {$south_strip + $quad_height + $spacing_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]

# Leave ten sites and one row between the core and the pins
set ::env(CORE_AREA) [format "4.80 3.78 %.2f %.2f" [expr {$die_width - 4.80}] [expr {$die_height - 3.78}]]
puts [format "Outline: partitions %.2f x %.2f um, die %s, core %s" $quad_width $quad_height $::env(DIE_AREA) $::env(CORE_AREA)]

# Pass the partitions' places to the placement hook
set ::top_spacing_x $spacing_x
set ::top_south_strip $south_strip
