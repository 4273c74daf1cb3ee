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
