# Channel cleanup before legalization

# Find the east edge of the memory column
set block [ord::get_db_block]
set column_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_edge [expr {max($column_edge, [[$inst getBBox] xMax])}]
  }
}
set column_edge [expr {$column_edge + round(4.0 * [$block getDbUnitsPerMicron])}]

# Pull into each channel the buffers that feed only its cells, and push every other cell out of it
# The global placer keeps the buffers that it adds itself out of every region, so a buffer in front of a channel
# register can land beyond a memory. A few other cells and the placement repair's buffers still end up inside the
# regions, and are moved east of the memory column, except port buffers. The detailed placer legalizes the moved cells.
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members [dict create]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members $inst 1
    }
  }
  set pulled 0
  set pushed 0
  foreach inst [$block getInsts] {
    if {[dict exists $members $inst] || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach pin [[$iterm getNet] getITerms] {
          if {$pin ne $iterm} {
            lappend loads [$pin getInst]
          }
        }
      }
    }
    set x 0
    set y 0
    foreach load $loads {
      if {![dict exists $members $load]} {
        set loads {}
        break
      }
      lassign [$load getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    if {[llength $loads]} {
      set x [expr {min(max($x / [llength $loads], [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($y / [llength $loads], [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      dict set members $inst 1
      incr pulled
      continue
    }
    set on_port 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
        set on_port 1
      }
    }
    lassign [$inst getLocation] x y
    if {!$on_port && $x >= [$box xMin] && $x < min([$box xMax], $column_edge) && $y >= [$box yMin] && $y < [$box yMax]} {
      $inst setLocation $column_edge $y
      incr pushed
    }
  }
  puts "Placement: $pulled cells pulled into [$region getName], $pushed pushed out"
}

# Push the gates between channels east of the column
# Gates that join two channels through their drivers or loads, such as the feeder's sample selects, are pulled or
# dropped into one channel, and their other nets then cross the memories, where no layer is free. East of the
# column, each of their nets leaves its channel through the channel's mouth instead. Cells left over the memories go
# east for the same reason, since legalization would drop them into the nearest channel.
set column_low [[$block getCoreArea] yMax]
set column_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_low [expr {min($column_low, [[$inst getBBox] yMin])}]
    set column_high [expr {max($column_high, [[$inst getBBox] yMax])}]
  }
}
set boxes {}
set members [dict create]
foreach region [$block getRegions] {
  lappend boxes [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members $inst 1
    }
  }
}
proc channel_of {inst boxes} {
  lassign [$inst getLocation] x y
  set index 0
  foreach box $boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $index
    }
    incr index
  }
  return -1
}
set moves {}
foreach inst [$block getInsts] {
  if {[dict exists $members $inst] || [[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $column_edge} {
    continue
  }
  set on_port 0
  set reached [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      set on_port 1
    }
    foreach pin [$net getITerms] {
      if {[$pin getInst] ne $inst && ([$iterm isOutputSignal] || [$pin isOutputSignal])} {
        dict set reached [channel_of [$pin getInst] $boxes] 1
      }
    }
  }
  dict unset reached -1
  set own [channel_of $inst $boxes]
  set over [expr {$own < 0 && $y >= $column_low && $y < $column_high}]
  if {!$on_port && ($over || [dict size $reached] > 1)} {
    lappend moves $inst $y
  }
}
foreach {inst y} $moves {
  $inst setLocation $column_edge $y
}
puts "Placement: [expr {[llength $moves] / 2}] cells between channels pushed out"

# Drive each channel of a net that spans channels from a buffer at the channel's mouth
# Such nets, mostly write_word to both ports, otherwise get a Steiner tree straight across the memories, which the
# router cannot move out of. With a buffer at each mouth, the nets meet east of the column. The buffers are made in
# the database, since insert_buffer crashed here on naming the new cell.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set inserted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driven 0
  set loads [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          set driven 1
        }
      }
      continue
    }
    if {[$iterm isClocked]} {
      set loads [dict create]
      break
    }
    lassign [$inst getLocation] x y
    set channel [channel_of $inst $boxes]
    if {$channel >= 0 && $x < $column_edge} {
      dict lappend loads $channel [list $iterm $y]
    }
  }
  if {!$driven || [dict size $loads] < 2} {
    continue
  }
  dict for {channel entries} $loads {
    set buffer [odb::dbInst_create $block $buffer_master "mouth_buffer_$inserted"]
    set output [odb::dbNet_create $block "mouth_net_$inserted"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set y 0
    foreach entry $entries {
      lassign $entry iterm load_y
      $iterm disconnect
      $iterm connect $output
      incr y $load_y
    }
    $buffer setLocation $column_edge [expr {$y / [llength $entries]}]
    $buffer setPlacementStatus PLACED
    incr inserted
  }
}
global_connect
puts "Placement: $inserted buffers inserted at the channel mouths"

# Release the channel regions
# They only steer the global placer. Kept, they would bar the detailed placer from putting tree, repair and port
# buffers into the channels, which the nets at the memory pins need.
foreach region [$block getRegions] {
  set name [$region getName]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Placement: $name released"
}

# Put each pixel register and its port buffer under its pin
# The global placer gathered these registers toward the ingest logic, up to 580 um from their pins in run P9. Such a
# wire toggles with the pixel bus while the register's gate is closed, and the top's input buffers then drove each
# pin as 156 fF in every idle cycle. Under its pin, only the register's output crosses the band, and it holds while
# ingest is idle. The registers are wider than the pin pitch, so each third pin's register shares a row.
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $unit)}]
set site [expr {round(0.48 * $unit)}]
set top_row [expr {[$core yMin] + (([$core yMax] - [$core yMin]) / $row_height - 1) * $row_height}]
proc snap_x {x width} {
  upvar core core site site
  set x [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site) * $site}]
  return [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
}
set pixel_pins {}
foreach bterm [$block getBTerms] {
  if {[string match {pix_data\[*\]} [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pixel_pins [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set sequential [dict create]
foreach cell [all_registers -cells] {
  dict set sequential [sta::sta_to_db_inst $cell] 1
}
set registers 0
set buffers 0
set index 0
foreach entry [lsort -integer -index 1 $pixel_pins] {
  lassign $entry bterm x
  set row [expr {$top_row - (1 + $index % 3) * $row_height}]
  incr index
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [$inst isFixed]} {
        continue
      }
      set master [$inst getMaster]
      if {[dict exists $sequential $inst]} {
        $inst setLocation [snap_x $x [$master getWidth]] $row
        $inst setPlacementStatus PLACED
        incr registers
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        $inst setLocation [snap_x $x [$master getWidth]] $top_row
        $inst setPlacementStatus PLACED
        incr buffers
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
}
if {$registers != [llength $pixel_pins]} {
  error "Placement: [llength $pixel_pins] pixel pins reach $registers registers"
}
puts "Placement: $registers pixel registers and $buffers port buffers put under their pins"
