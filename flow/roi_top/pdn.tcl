# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 straps, and TopMetal2 straps that run to the west and east edges as the feed
# TopMetal2 straps stay 4.5 um wide, below the 5 um at which TM2.bR asks for 5 um of spacing.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -spacing 26.0 -offset 12.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.5 -pitch 60.0 -spacing 25.5 -offset 12.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grid
# Each partition's supply pins are its TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name partitions -macro -voltage_domains CORE -cells roi_quad
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
