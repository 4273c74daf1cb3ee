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
set channels {}
set below ""
foreach entry [lsort -integer -index 0 $macros] {
  set inst [lindex $entry 1]
  if {$below ne "" && [$below getOrient] eq "R0" && [$inst getOrient] eq "MX"} {
    set lower [$below getBBox]
    set upper [$inst getBBox]
    set x1 [expr {[$upper xMax] + round($keepout * [$block getDbUnitsPerMicron])}]
    odb::dbBlockage_create $block [$lower xMin] [$lower yMax] $x1 [$upper yMin]
    puts "Keep-outs: band between [$below getName] and [$inst getName] blocked"
  } elseif {$below ne "" && [$below getOrient] eq "MX" && [$inst getOrient] eq "R0"} {
    lappend channels [list $below $inst]
  } elseif {$below eq "" && [$inst getOrient] eq "R0"} {
    lappend channels [list "" $inst]
  }
  set below $inst
}
lappend channels [list $below ""]

# Find the cells at the pins of some memories
# These are the registers that drive or capture the pins, the clock gates of those registers, and the tie cells of
# the memories and registers. A register that only shares a tie cell's net with a memory pin is left out.
proc pin_cells {memories} {
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $cell] 1
  }
  set members [dict create]
  foreach memory $memories {
    foreach iterm [$memory getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[dict exists $registers $inst] && [$pin isOutputSignal] != [$iterm isOutputSignal]} {
          dict set members [$inst getName] $inst
        }
      }
    }
  }
  foreach inst [concat [dict values $members] $memories] {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$pin isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $registers $source] || [[$source getMaster] isBlock]} {
          continue
        }
        if {[$pin isClocked] || [constant_source $source]} {
          dict set members [$source getName] $source
        }
      }
    }
  }
  return [dict values $members]
}

# Find the registers on the ports of the north or south edge between two points
proc port_registers {edge x0 x1} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $cell] 1
  }
  set members {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$box eq "" || [$box xMin] < $x0 || [$box xMax] > $x1} {
      continue
    }
    if {($edge eq "south" && [$box yMax] > [[$block getCoreArea] yMin]) ||
        ($edge eq "north" && [$box yMin] < [[$block getCoreArea] yMax])} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[dict exists $registers [$pin getInst]]} {
        lappend members [$pin getInst]
      }
    }
  }
  return $members
}

# Tell a tie cell by its lack of signal inputs
proc constant_source {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  return 1
}

# Keep each channel for the cells at its memories' pins
# Other logic placed in a channel wires across the memories, where no vertical layer is free, so a region over the
# channel takes the cells at their pins, and the global placer keeps every other cell out of it. The band under the
# lowest memory is kept the same way, and also takes the registers of the ports below it. The north band, across the
# whole core, takes only the registers of the pixel ports.
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.48 * $unit)}]
set row [expr {round(3.78 * $unit)}]
set margin [expr {round($keepout * $unit)}]
foreach pair $channels {
  lassign $pair lower upper
  set memories [lsearch -all -inline -not -exact $pair ""]
  set x0 [$core xMin]
  set x1 [expr {$x0 + (([[[lindex $memories 0] getBBox] xMax] - $x0) / $site) * $site}]
  if {$lower eq ""} {
    set y0 [$core yMin]
  } else {
    set y0 [expr {[$core yMin] + int(ceil(([[$lower getBBox] yMax] + $margin - [$core yMin]) / double($row))) * $row}]
  }
  if {$upper eq ""} {
    set x1 [$core xMax]
    set y1 [$core yMax]
  } else {
    set y1 [expr {[$core yMin] + (([[$upper getBBox] yMin] - $margin - [$core yMin]) / $row) * $row}]
  }
  set name "channel_[llength [$block getRegions]]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  if {$lower eq ""} {
    set members [lsort -unique [concat [pin_cells $memories] [port_registers south $x0 $x1]]]
  } elseif {$upper eq ""} {
    set members [port_registers north $x0 $x1]
  } else {
    set members [pin_cells $memories]
  }
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Keep-outs: %s beside %s holds %d cells, y %.1f to %.1f um" $name \
    [join [lmap memory $memories {$memory getName}] " and "] [llength $members] \
    [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}
