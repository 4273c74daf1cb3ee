# Partition row

source $::env(FLOW_DIR)/common/checks.tcl
set block [ord::get_db_block]

# Find the four partitions by master and index
set quads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "roi_quad" && [regexp {u_quad(\d+)$} [$inst getName] -> index]} {
    lappend quads [list $index $inst]
  }
}
if {[llength $quads] != 4} {
  error "Partitions: expected four roi_quad instances, found [llength $quads]"
}

# Place them west to east at R0, one spacing apart, above the south strip
foreach entry [lsort -integer -index 0 $quads] {
  lassign $entry index inst
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x [expr {$::top_spacing_x + $index * ($width + $::top_spacing_x)}]
  place_macro -macro_name [$inst getName] -location [list $x $::top_south_strip] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "Partitions: %s R0 at (%.2f, %.2f)" [$inst getName] $x $::top_south_strip]
}

check_macros
