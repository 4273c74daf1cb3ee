# Clock tree balance

source /opt/signoff/sdc.tcl

# Give every clone of a tree buffer its clock before the branches are measured
source $::env(FLOW_DIR)/common/clock_clones.tcl
puts "Clock balance: [reconnect_open_clones] open clone inputs reconnected"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set corner [lindex $::env(CORNERS) 0]

# Read the partition's internal clock latency from its timing view
# The view gives the earliest and latest arrival at the partition's registers as clock tree paths, and its arcs
# count from those registers. The top is balanced to their mean arrival, which the abstract writes beside the view.
# A view written before the partition's tree was built has ideal clocks in its arcs and the unbuffered clock net in
# its tree paths, so its latency is taken as zero.
proc view_latency {file period} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  set pin_text [string range $text $start $end]
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"\)}]
    if {![regexp $pattern [regsub -all {\s*:\s*} $pin_text {}] -> value]} {
      error "Clock balance: no ${side}_clock_tree_path on core_clk in $file"
    }
    set $side $value
  }
  if {$max > $period} {
    puts [format "Clock balance: %s gives clock tree paths of %.3f to %.3f ns, from an unbuilt tree, so its latency is 0" \
      [file tail $file] $min $max]
    return 0.0
  }
  set clock_file [file rootname $file].clock
  set channel [open $clock_file]
  set line [gets $channel]
  close $channel
  if {![regexp {^core_clk mean ([-0-9.]+) } $line -> mean]} {
    error "Clock balance: no mean arrival in $clock_file"
  }
  puts [format "Clock balance: %s gives clock tree paths of %.3f to %.3f ns, and its registers a mean of %.3f ns" \
    [file tail $file] $min $max $mean]
  return $mean
}
set period [get_property [get_clocks core_clk] period]
set latency [view_latency [lindex $::env(ADDITIONAL_SLOW_LIBS) 0] $period]
view_latency [lindex $::env(ADDITIONAL_FAST_LIBS) 0] $period

# Return the instance that drives a clock net, or nothing at the clock port
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the clock input of a tree cell
proc clock_input {inst} {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Return the balanced cells above a clock net, nearest first, and the clock port's net at the end
# The balanced cells are the clock gates, the register taps and the taps of the trunk.
proc clock_ancestors {net} {
  set name [$net getName]
  if {[info exists ::clock_ancestry($name)]} {
    return $::clock_ancestry($name)
  }
  set driver [clock_driver $net]
  if {$driver eq ""} {
    set result [list $name]
  } else {
    set result [clock_ancestors [[clock_input $driver] getNet]]
    if {[[$driver getMaster] getName] eq $::env(CLOCK_GATE_CELL) || [regexp {^clock_(registers|tap)_} [$driver getName]]} {
      set result [linsert $result 0 [$driver getName]]
    }
  }
  set ::clock_ancestry($name) $result
  return $result
}

# Measure each balanced cell's mean register arrival, and its parent among the balanced cells
proc clock_branches {corner} {
  array unset ::clock_ancestry
  estimate_parasitics -placement
  set arrivals {}
  set parents {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set time [sta::time_sta_ui [dict get $corners $corner]]
      set ancestors [clock_ancestors [[sta::sta_to_db_pin $pin] getNet]]
      for {set i 0} {$i < [llength $ancestors] - 1} {incr i} {
        dict lappend arrivals [lindex $ancestors $i] $time
        dict set parents [lindex $ancestors $i] [lindex $ancestors [expr {$i + 1}]]
      }
    }
  }
  set branches {}
  dict for {name times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set depth [llength [clock_ancestors [[clock_input [[ord::get_db_block] findInst $name]] getNet]]]
    dict set branches $name [list [dict get $parents $name] $depth $mean]
  }
  return $branches
}

# Put buffers ahead of a cell's input, nearest the input
proc delay_iterm {iterm count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master "clock_delay_$::clock_delay_count"]
    $buffer setLocation $x [expr {$y - [ord::microns_to_dbu 4.0]}]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block "clock_delay_${::clock_delay_count}_out"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    incr ::clock_delay_count
  }
}
set ::clock_delay_count 0

# Put buffers behind a clock gate's output, so that they stop with the gate
proc delay_gate {inst count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  lassign [$inst getLocation] x y
  set output [$inst findITerm GCLK]
  set loads [$output getNet]
  $output disconnect
  set net [odb::dbNet_create $block "clock_delay_${::clock_delay_count}_in"]
  $net setSigType CLOCK
  $output connect $net
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master "clock_delay_$::clock_delay_count"]
    $buffer setLocation $x [expr {$y + [ord::microns_to_dbu 4.0]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    if {$i == $count - 1} {
      set net $loads
    } else {
      set net [odb::dbNet_create $block "clock_delay_${::clock_delay_count}_out"]
      $net setSigType CLOCK
    }
    [$buffer findITerm X] connect $net
    incr ::clock_delay_count
  }
}

# Delay the earlier branches under each net to the latest one, deepest first
# Each branch is a clock gate or the register tap beside it, and the registers under a branch are averaged. A buffer
# adds about CLOCK_BALANCE_STEP, and a second round takes up what the first one missed. A gated branch is delayed
# behind its gate, where the buffers stop while it is idle: ahead of the gates, 669 of them took 1.8 mW of the
# top's idle 8.4 mW in a trial. The gate's enable then has that much less time, which the repair after the tree sees.
set step $::env(CLOCK_BALANCE_STEP)
set added 0
foreach round {1 2} {
  set branches [clock_branches $corner]
  set depths [lsort -unique -integer -decreasing [lmap {name branch} $branches {lindex $branch 1}]]
  foreach depth $depths {
    set branches [clock_branches $corner]
    set groups {}
    dict for {name branch} $branches {
      lassign $branch parent branch_depth mean
      if {$branch_depth == $depth} {
        dict lappend groups $parent [list $name $mean]
      }
    }
    dict for {parent members} $groups {
      set latest [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
      foreach member $members {
        lassign $member name mean
        set count [expr {round(($latest - $mean) / $step)}]
        set inst [[ord::get_db_block] findInst $name]
        if {$count > 0 && [[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
          delay_gate $inst $count
          incr added $count
        } elseif {$count > 0} {
          delay_iterm [clock_input $inst] $count
          incr added $count
        }
      }
    }
  }
  puts "Clock balance: round $round, $added buffers on gated branches and register taps"
}
set branches [clock_branches $corner]
foreach clock {core_clk link_clk} {
  set means {}
  dict for {name branch} $branches {
    if {[lindex $branch 0] eq $clock} {
      lappend means [lindex $branch 2]
    }
  }
  puts [format "Clock balance: %s branches under the root from %.3f to %.3f ns" $clock \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# Measure the mean arrival at the top's registers and the arrival at each partition's clock pin
proc clock_offsets {corner latency} {
  estimate_parasitics -placement
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offsets {}
  foreach index {0 1 2 3} {
    set pin [get_pins u_quad$index/core_clk]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]]
    dict set offsets $index [expr {$mean - $arrival - $latency}]
  }
  return [list $mean $offsets]
}

# Delay the top's taps while a partition's registers come later than the top's mean arrival, then delay each
# partition's clock pin until its registers meet that mean
foreach round {1 2 3} {
  lassign [clock_offsets $corner $latency] mean offsets
  puts [format "Clock balance: top mean %.3f ns, partition offsets %s ns" $mean \
    [join [lmap {index offset} $offsets {format %.3f $offset}] " "]]
  set late [tcl::mathfunc::min {*}[dict values $offsets]]
  if {$late < -$step / 2} {
    foreach index {0 1 2 3} {
      delay_iterm [[[ord::get_db_block] findInst clock_tap_quad$index] findITerm A] [expr {round(-$late / $step)}]
    }
    continue
  }
  dict for {index offset} $offsets {
    delay_iterm [[[ord::get_db_block] findInst clock_pin_quad$index] findITerm A] [expr {max(0, round($offset / $step))}]
  }
}
detailed_placement
estimate_parasitics -placement

# Let repair size cells across footprints
# The platform lets repair swap a cell only for one of the same footprint, and the legalization after the repair
# makes room for a larger one.
set ::env(MATCH_CELL_FOOTPRINT) 0
source $::env(FLOW_DIR)/common/repair_clocked.tcl
source $::env(FLOW_DIR)/common/report_clock.tcl
