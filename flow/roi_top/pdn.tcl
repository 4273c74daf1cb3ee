# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 straps, and TopMetal2 straps that run to the west and east edges as the feed
# TopMetal2 straps stay 4.5 um wide, below the 5 um at which TM2.bR asks for 5 um of spacing. Each VSS strap has its
# VDD strap 3 um above it, and the offset puts one pair in the 22.7 um north band above the partitions: with the
# pair 30 um apart, the band held only a VSS strap and a 2.25 um sliver of VDD that no via reached (PDN-0110), so its
# VDD rails were fed from the channels alone and dropped 19 mV at the middle of each partition's width.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -spacing 26.0 -offset 12.0
set block [ord::get_db_block]
set quad_top [ord::dbu_to_microns [[[$block findInst u_quad0] getBBox] yMax]]
set core_box [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set core_top [ord::dbu_to_microns [$core_box yMax]]
set pair_offset [expr {fmod(($quad_top + $core_top) / 2 - 3.75 - $core_bottom, 60.0)}]
puts [format "Power grid: TopMetal2 pairs from %.2f um, one pair centred in the north band %.2f to %.2f um" \
  $pair_offset $quad_top $core_top]
add_pdn_stripe -grid core -layer TopMetal2 -width 4.5 -pitch 60.0 -spacing 3.0 -offset $pair_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grid
# Each partition's supply pins are its TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name partitions -macro -voltage_domains CORE -cells roi_quad
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
