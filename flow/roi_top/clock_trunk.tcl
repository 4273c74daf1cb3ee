# Core clock trunk

# Keep the cells that the late kit update bans out of the tree and every repair
set_dont_use $::env(ECO_BANNED_CELLS)

set block [ord::get_db_block]
set core_net [$block findNet core_clk]
set ::clock_trunk_cell [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set trunk_y $::env(CLOCK_TRUNK_Y)
set segment $::env(CLOCK_TRUNK_SEGMENT)

# Split the loads of core_clk into the partitions' clock pins and the top's own sinks
# Every partition has its clock pin at the middle of its south edge, so the four pins lie on one line.
set quad_pins {}
set sinks {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "roi_quad" && [regexp {u_quad(\d+)$} [$inst getName] -> index]} {
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [$box yMin]]
    lappend quad_pins [list $index $iterm $x $y]
  } else {
    lappend sinks $iterm
  }
}
set quad_pins [lsort -integer -index 0 $quad_pins]
if {[llength $quad_pins] != 4} {
  error "Clock trunk: expected four partition clock pins on core_clk, found [llength $quad_pins]"
}
puts "Clock trunk: [llength $sinks] sinks of the top and 4 partition clock pins on core_clk"
foreach iterm [concat $sinks [lmap entry $quad_pins {lindex $entry 1}]] {
  $iterm disconnect
}

# Place one trunk buffer and return it
proc trunk_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::clock_trunk_cell $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Drive a new net from a buffer's output
proc trunk_net {inst} {
  set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_out"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# Run a buffered wire from a net to a point, one buffer a segment, and return the net at the end
proc trunk_segments {net name from_x from_y to_x to_y count} {
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$from_x + ($to_x - $from_x) * $i / double($count)}]
    set y [expr {$from_y + ($to_y - $from_y) * $i / double($count)}]
    set inst [trunk_buffer "${name}_$i" $x $y]
    [$inst findITerm A] connect $net
    set net [trunk_net $inst]
  }
  return $net
}

# Root beside the clock pin
# The pin sits at the middle of the south edge, where the two halves of the trunk have equal length.
set bterm [$block findBTerm core_clk]
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set root_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root [trunk_buffer clock_trunk_root $root_x 6.0]
[$root findITerm A] connect $core_net
set root_net [trunk_net $root]

# Branch west and east, then to a leaf under each partition's clock pin
# Each leaf drives its partition's pin and the tap buffer of the top's sinks in that quarter. Every path from the
# root has the same buffers and the same length.
set ::clock_taps {}
foreach side {west east} pair {{0 1} {2 3}} {
  set first_x [lindex $quad_pins [lindex $pair 0] 2]
  set second_x [lindex $quad_pins [lindex $pair 1] 2]
  set branch_x [expr {($first_x + $second_x) / 2}]
  set count [expr {max(1, round(abs($branch_x - $root_x) / $segment))}]
  set branch_net [trunk_segments $root_net clock_trunk_$side $root_x 6.0 $branch_x $trunk_y $count]

  foreach index $pair {
    lassign [lindex $quad_pins $index] - iterm pin_x pin_y
    set count [expr {max(1, round(abs($pin_x - $branch_x) / $segment))}]
    set leaf_net [trunk_segments $branch_net clock_trunk_quad$index $branch_x $trunk_y $pin_x $trunk_y $count]

    # Drive the partition's clock pin from a buffer of its own just below the pin
    # The pin takes 234 fF, and its edge must stay sharp, since the partition's view was written for an ideal one.
    set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PIN_CELL)] clock_pin_quad$index]
    $pin_buffer setLocation [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu [expr {$pin_y - 12.0}]]
    $pin_buffer setPlacementStatus PLACED
    [$pin_buffer findITerm A] connect $leaf_net
    $iterm connect [trunk_net $pin_buffer]
    set tap [trunk_buffer clock_tap_quad$index [expr {$pin_x + 10.0}] $trunk_y]
    [$tap findITerm A] connect $leaf_net
    dict set ::clock_taps $index [list $pin_x [trunk_net $tap]]
  }
}

# Move each sink of the top to the tap of its quarter
set counts [dict create 0 0 1 0 2 0 3 0]
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set nearest 0
  dict for {index tap} $::clock_taps {
    if {abs($x - [lindex $tap 0]) < abs($x - [lindex [dict get $::clock_taps $nearest] 0])} {
      set nearest $index
    }
  }
  $iterm connect [lindex [dict get $::clock_taps $nearest] 1]
  dict incr counts $nearest
}
dict for {index count} $counts {
  puts "Clock trunk: tap of u_quad$index takes $count sinks"
}

# Give the registers of each net that also drives clock gates a buffer of their own
# The tree builder balances no gated branch against the registers beside it, so the registers are kept apart here and
# delayed after the tree is built to meet the branches behind the gates.
set mixed_nets [list [$block findNet link_clk]]
dict for {index tap} $::clock_taps {
  lappend mixed_nets [lindex $tap 1]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend mixed_nets $net
    }
  }
}
# Split a net's registers into groups within a reach of each group's first register, so that no tap serves registers
# far apart. One tap served 45 registers of the configuration decoder and eight of its status registers 1.5 mm
# away, and the tree builder cloned the tap beside those eight with its input left open.
proc register_groups {registers reach} {
  set groups {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set index -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_x group_y
      if {abs($x - $group_x) + abs($y - $group_y) <= $reach} {
        set index $i
        break
      }
    }
    if {$index < 0} {
      lappend groups [list $x $y [list $iterm]]
    } else {
      lassign [lindex $groups $index] group_x group_y members
      lset groups $index [list $group_x $group_y [concat $members [list $iterm]]]
    }
  }
  return [lmap group $groups {lindex $group 2}]
}
set tree_nets {}
set register_taps 0
foreach net $mixed_nets {
  lappend tree_nets [$net getName]
  set gates {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  if {![llength $gates] || ![llength $registers]} {
    continue
  }
  foreach group [register_groups $registers [ord::microns_to_dbu $::env(CLOCK_TAP_REACH)]] {
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] register_x register_y
      set x [expr {$x + $register_x}]
      set y [expr {$y + $register_y}]
    }
    set x [ord::dbu_to_microns [expr {round($x / [llength $group])}]]
    set y [ord::dbu_to_microns [expr {round($y / [llength $group])}]]
    set buffer [trunk_buffer clock_registers_$register_taps $x $y]
    [$buffer findITerm A] connect $net
    set register_net [trunk_net $buffer]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $register_net
    }
    lappend tree_nets [$register_net getName]
    incr register_taps
  }
}
global_connect
puts "Clock trunk: $register_taps register taps beside clock gates, [llength $tree_nets] nets for the tree builder"

# Repeat the tree settings as flags, since CTS_ARGS replaces them
# A net behind a clock gate gets a tree only when it is listed. The partitions are no sinks of any listed net, so the
# insertion delay in their views plays no part here. The net names go as one plain string, because the tree builder
# splits it at spaces and would keep the braces of a Tcl list.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) \
  -no_insertion_delay -clk_nets [join $tree_nets " "]]
