# Nets over the fanout limit by their antenna diodes

# Move the far half of the cell loads of every net that its diodes take over a cell output's fanout limit behind a new
# buffer at their centre, so that both nets keep room for the diodes that the next route may add
# The diodes stay where they are, since the incremental global route, open at this point, keeps the cells it has seen.
proc split_diode_fanout {diode_cell buffer_cell limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set driver ""
    set loads {}
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] == $diode_cell} {
        incr diodes
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver == "" || [[[$driver getInst] getMaster] isBlock] || $diodes == 0 || [llength $loads] < 2 ||
        [llength $loads] + $diodes <= $limit} {
      continue
    }

    # Sort the loads by their distance from the driver, farthest first
    lassign [$driver getAvgXY] found driver_x driver_y
    set ranked {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
    set far [lrange [lsort -decreasing -real -index 0 $ranked] 0 [expr {[llength $loads] / 2 - 1}]]

    # Buffer the far half at its centre
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set index [eco_free_name diode_split]
    set buffer [eco_add_cell $buffer_cell "diode_split_buffer_$index" [expr {int($sum_x / [llength $far])}] \
      [expr {int($sum_y / [llength $far])}]]
    set branch [odb::dbNet_create $block "diode_split_net_$index"]
    foreach entry $far {
      set iterm [lindex $entry 3]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr split
  }
  return $split
}
