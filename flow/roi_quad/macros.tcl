# Memory column

source $::env(FLOW_DIR)/common/checks.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 3.78

# Find the banks by index and the pedestal memory
set banks {}
set pedestal ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [regexp {u_slot_mem.*u_bank\D*(\d+)} $name -> index]} {
    lappend banks [list $index $inst]
  } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && [string match *u_ped_mem* $name]} {
    set pedestal $inst
  }
}
if {[llength $banks] != 4 || $pedestal eq ""} {
  error "Macros: expected four slot banks and one pedestal memory, found [llength $banks] and [llength $pedestal]"
}

# Stack them against the west edge from the north band down
# Banks 0 and 1 face each other across channel A, and banks 2 and 3 across channel B, with their pins towards the channel.
set north_band 60.0
set channel 110.0
set halo 30.0
set order {}
foreach entry [lsort -integer -index 0 $banks] {
  lappend order [lindex $entry 1]
}
lappend order $pedestal
set orients {R0 MX R0 MX R0}
set gaps [list $north_band $channel $halo $channel $halo]
set top $core_top
foreach inst $order orient $orients gap $gaps {
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [expr {$top - $gap - $height}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Macros: %s %s at (%.2f, %.2f)" [$inst getName] $orient $core_left $y]
  set top $y
}

check_macros
