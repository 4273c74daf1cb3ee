# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 straps, and TopMetal2 straps that run to the west and east edges, where the
# chip's grid feeds them
# The TopMetal2 straps carry the whole block's current over the die's width, so they are 10 um wide, a VSS strap with
# its VDD strap 5.2 um above it, since lines over 5 um wide keep 5 um apart (TM2.bR). The pairs stand about 40 um
# apart, at the pitch that centres one pair in the north band above the partitions and puts the lowest whole pairs
# in the south strip: with 9 um straps at 40 um, a VDD strap lay over the partitions' south edge, the strip's cells
# had one VDD strap fewer than VSS straps, and a trial read twice the drop on VDD.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -spacing 26.0 -offset 12.0
set block [ord::get_db_block]
set quad_box [[$block findInst u_quad0] getBBox]
set quad_bottom [ord::dbu_to_microns [$quad_box yMin]]
set quad_top [ord::dbu_to_microns [$quad_box yMax]]
set core_box [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set core_top [ord::dbu_to_microns [$core_box yMax]]
set strap_width 10.0
set strap_spacing 5.2
set pair_height [expr {2 * $strap_width + $strap_spacing}]
set north_centre [expr {($quad_top + $core_top) / 2}]
set south_centre [expr {$quad_bottom - $pair_height / 2 - 3.0}]
set pairs [expr {round(($north_centre - $south_centre) / 40.0)}]
set pair_pitch [expr {round(($north_centre - $south_centre) / $pairs / 0.01) * 0.01}]
set pair_offset [expr {round(fmod($south_centre - ($strap_width + $strap_spacing) / 2 - $core_bottom, $pair_pitch) / 0.01) * 0.01}]
puts [format "Power grid: TopMetal2 pairs %.3f um apart from %.2f um, centred at %.2f um in the north band and %.2f um in the south strip" \
  $pair_pitch $pair_offset $north_centre $south_centre]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $pair_pitch -spacing $strap_spacing \
  -offset $pair_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grid
# Each partition's supply pins are its TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name partitions -macro -voltage_domains CORE -cells roi_quad
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
