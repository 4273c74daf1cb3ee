# Footprint of a level: what chip integration places against
#
# Writes, from a final database, the die and core outlines, every block pin with its direction, use and shapes (the
# supply pins' shapes are the level's feed points), the order of the signal pins along each edge, and every macro's
# master, origin and orientation. Two releases whose footprints are equal drop in for each other.
# Inputs: FOOTPRINT_DB (database), FOOTPRINT_OUT (text file written). Distances in database units.

foreach name {FOOTPRINT_DB FOOTPRINT_OUT} {
  if {![info exists ::env($name)]} {
    puts "footprint: FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(FOOTPRINT_DB)]} {
  puts "footprint: FAIL: missing database $::env(FOOTPRINT_DB)"
  exit 1
}
read_db $::env(FOOTPRINT_DB)
set block [ord::get_db_block]
set lines {}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Outlines
lappend lines "design [$block getName]"
lappend lines "units [$block getDbUnitsPerMicron]"
lappend lines "die [box_text [$block getDieArea]]"
lappend lines "core [box_text [$block getCoreArea]]"

# Block pins, sorted by name, with each shape
set pin_count 0
set pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes "[[$box getTechLayer] getName] [box_text $box]"
    }
  }
  if {![llength $shapes]} {
    puts "footprint: FAIL: pin [$bterm getName] has no shape"
    exit 1
  }
  lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
foreach pin [lsort -index 0 $pins] {
  lassign $pin name io use shapes
  foreach shape $shapes {
    lappend lines "pin $name $io $use $shape"
  }
  incr pin_count
}

# Order of the signal pins along each edge, by the centre of their first shape
set die [$block getDieArea]
set edges [dict create west {} east {} south {} north {}]
foreach pin $pins {
  lassign $pin name io use shapes
  if {$use ne "SIGNAL" && $use ne "CLOCK"} {
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge west
  foreach side {east south north} {
    if {[dict get $distances $side] < [dict get $distances $edge]} {
      set edge $side
    }
  }
  set along [expr {$edge eq "west" || $edge eq "east" ? $y : $x}]
  dict lappend edges $edge [list $along $name]
}
foreach edge {west east south north} {
  set order {}
  foreach entry [lsort -integer -index 0 [dict get $edges $edge]] {
    lappend order [lindex $entry 1]
  }
  lappend lines "order $edge [llength $order] $order"
}

# Macros: hardened partitions and memories
set macro_count 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getOrigin] x y
    lappend macros "macro [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
    incr macro_count
  }
}
lappend lines {*}[lsort $macros]

set file [open $::env(FOOTPRINT_OUT) w]
puts $file "# Footprint of [$block getName], written by scripts/footprint.tcl"
puts $file [join $lines "\n"]
close $file
puts "footprint: [$block getName]: $pin_count pins, $macro_count macros, written to $::env(FOOTPRINT_OUT)"
