# Supply pins at the west and east edges

# Keep each TopMetal2 strap's pin only at its two ends
# The chip's grid meets the block at its edges, since TopMetal2 is the last metal, so the pins cover the first and
# last 10 um of each strap. Sign-off's drop analysis feeds the grid at the pins alone.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set die [$block getDieArea]
set pin_length [ord::microns_to_dbu 10.0]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterms [$net getBTerms]
  if {[llength $bterms] == 0} {
    error "Supply pins: $net_name has no pin"
  }
  set bterm [lindex $bterms 0]
  foreach other $bterms {
    foreach bpin [$other getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }

  # Find the straps that reach both edges
  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] != $layer} {
        continue
      }
      if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} {
        continue
      }
      foreach {x_low x_high} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                   [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x_low [$wire yMin] $x_high [$wire yMax]
        $bpin setPlacementStatus FIRM
      }
      incr straps
    }
  }
  if {$straps == 0} {
    error "Supply pins: no TopMetal2 strap of $net_name reaches both edges"
  }
  puts "Supply pins: $net_name fed at both ends of $straps TopMetal2 straps"
}

source $::env(FLOW_DIR)/common/check_supply.tcl
