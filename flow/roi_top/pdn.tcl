# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 straps, and TopMetal2 straps that run to the west and east edges, where the
# chip's grid feeds them
# The TopMetal2 straps carry the whole block's current over the die's width, so they are 9 um wide, a VSS strap with
# its VDD strap 5.2 um above it in pairs 40 um apart. Lines over 5 um wide keep 5 um apart (TM2.bR). The offset
# centres one pair in the north band above the partitions, so that its rails are fed from above as well.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -spacing 26.0 -offset 12.0
set block [ord::get_db_block]
set quad_top [ord::dbu_to_microns [[[$block findInst u_quad0] getBBox] yMax]]
set core_box [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set core_top [ord::dbu_to_microns [$core_box yMax]]
set strap_width 9.0
set strap_spacing 5.2
set pair_pitch 40.0
set pair_height [expr {2 * $strap_width + $strap_spacing}]
set pair_offset [expr {fmod(($quad_top + $core_top - $pair_height) / 2 - $core_bottom, $pair_pitch)}]
puts [format "Power grid: TopMetal2 pairs from %.2f um, one pair centred in the north band %.2f to %.2f um" \
  $pair_offset $quad_top $core_top]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $pair_pitch -spacing $strap_spacing \
  -offset $pair_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grid
# Each partition's supply pins are its TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name partitions -macro -voltage_domains CORE -cells roi_quad
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
