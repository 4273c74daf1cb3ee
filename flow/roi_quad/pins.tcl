# Partition pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_width [expr {$core_right - $core_left}]
set ::die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set ::track_pitch 0.48
set ::pin_layer Metal4

# Find the memory column's width from the widest memory
set column_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set column_width [expr {max($column_width, [ord::dbu_to_microns [$master getWidth]])}]
  }
}
set logic_left [expr {$core_left + $column_width}]

# Spread pins evenly over a span of one edge, on tracks
proc place_span {names edge x0 x1} {
  set count [llength $names]
  set step [expr {($x1 - $x0) / $count}]
  set y [expr {$edge eq "north" ? $::die_top - 0.5 : 0.5}]
  set i 0
  foreach name $names {
    set x [expr {round(($x0 + ($i + 0.5) * $step) / $::track_pitch) * $::track_pitch}]
    place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] \
      -pin_size {0.20 1.00}
    incr i
  }
  puts [format "Pins: %d on the %s edge from %.1f to %.1f um" $count $edge $x0 $x1]
}

# List the bits of a port pattern in index order
proc port_bits {args} {
  set names {}
  foreach pattern $args {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend bits [$bterm getName]
      }
    }
    if {![llength $bits]} {
      error "Pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Pixel word above the logic column, frame controls beside it
place_span [port_bits {pix_data\[*\]}] north [expr {$logic_left + 10.0}] [expr {$core_right - 10.0}]
place_span [port_bits pix_valid pix_sof] north [expr {$logic_left - 10.0}] $logic_left

# Configuration bus under the pedestal memory
place_span [port_bits cfg_valid {cfg_op\[*\]} {cfg_addr\[*\]} {cfg_data\[*\]}] south \
  [expr {$core_left + 0.05 * $core_width}] [expr {$core_left + 0.40 * $core_width}]

# Write and read commands
place_span [port_bits wr_valid {wr_slot\[*\]} {wr_index\[*\]} rd_valid {rd_slot\[*\]} rd_done] south \
  [expr {$core_left + 0.40 * $core_width}] [expr {$core_left + 0.47 * $core_width}]

# Clock at the middle of the south edge, the same place in every partition
place_span [port_bits core_clk] south \
  [expr {$core_left + 0.49 * $core_width}] [expr {$core_left + 0.51 * $core_width}]

# Reset and test
place_span [port_bits rst_n test_mode scan_en {scan_in\[*\]} {scan_out\[*\]}] south \
  [expr {$core_left + 0.53 * $core_width}] [expr {$core_left + 0.59 * $core_width}]

# Output stream under the logic column
place_span [port_bits out_ready out_valid out_last {out_data\[*\]}] south \
  [expr {$core_left + 0.62 * $core_width}] [expr {$core_right - 10.0}]

# Fail on a port that no group placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    error "Pins: [$bterm getName] has no place"
  }
}
