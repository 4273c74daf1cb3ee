# Memory keep-outs

# Cut the rows a few microns clear of every memory, so that cells leave its pins reachable
set keepout 4.0
cut_rows -halo_width_x $keepout -halo_width_y $keepout

# Block the bands between memories whose facing edges carry no pins
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] yMin] $inst]
  }
}
set below ""
foreach entry [lsort -integer -index 0 $macros] {
  set inst [lindex $entry 1]
  if {$below ne "" && [$below getOrient] eq "R0" && [$inst getOrient] eq "MX"} {
    set lower [$below getBBox]
    set upper [$inst getBBox]
    set x1 [expr {[$upper xMax] + round($keepout * [$block getDbUnitsPerMicron])}]
    odb::dbBlockage_create $block [$lower xMin] [$lower yMax] $x1 [$upper yMin]
    puts "Keep-outs: band between [$below getName] and [$inst getName] blocked"
  }
  set below $inst
}
