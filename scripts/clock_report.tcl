# Clock tree report of one corner and mode

set corner $::env(CLOCK_CORNER)
set sdc $::env(CLOCK_SDC)
set label "$corner [file tail $sdc]"
set failures 0
puts "Clock: $label, reading [file tail $::env(CLOCK_DB)]"

# Limits
# Every register stays within 0.3 ns of its clock's mean arrival, since the port budgets of both levels count from
# that mean. Each memory is clocked ahead of the mean by at least its data input hold (1.05 ns at slow, 0.41 ns at
# fast), so that hold is met without delay cells.
set arrival_window 0.30
set lead_limits {slow 1.05 fast 0.41}
set lead_aims {slow 1.2 fast 0.55}
if {![dict exists $lead_limits $corner]} {
  error "Clock: corner $corner is neither slow nor fast"
}
set lead_limit [dict get $lead_limits $corner]
puts [format "Clock: %s, limits: registers within %.2f ns of the mean, memory lead at least %.2f ns (aim %.2f ns)" \
  $label $arrival_window $lead_limit [dict get $lead_aims $corner]]

# Read the design with its built tree
# A SPEF is read ahead of the constraints, as sign-off reads it. An estimate needs the clocks, to give clock nets
# their own wire RC, so it follows them.
foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set parasitics [file tail $spef]
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Estimate the parasitics from the global routes, else from the placement
if {$spef eq ""} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
      set routed 1
      break
    }
  }
  if {$routed} {
    estimate_parasitics -global_routing
    set parasitics "estimated on the global routes"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated on the placement"
  }
}
puts "Clock: $label, parasitics $parasitics"

# Collect the pins of every clock network
set tree_pins {}
set tree_cells {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  lappend tree_pins $pin
  if {[$pin liberty_port] eq "NULL"} {
    continue
  }
  set library_cell [[$pin instance] liberty_cell]
  if {[$library_cell is_buffer] || [$library_cell is_inverter]} {
    dict set tree_cells [get_full_name [$pin instance]] 1
  }
}
puts "Clock: $label, [llength $tree_pins] clock network pins, [dict size $tree_cells] tree buffers and inverters"
if {![dict size $tree_cells]} {
  puts "Clock: $label, FAIL, no clock tree is built"
  incr failures
}

# Sum up each clock's register arrivals
# Memories and blocks are left out, because the port budgets count from the registers alone.
set means [dict create]
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict size $arrivals]} {
  error "Clock: $label, no register has a clock arrival"
}
dict for {clock pins} $arrivals {
  set times {}
  dict for {pin corners} $pins {
    dict for {scene time} $corners {
      lappend times [list [sta::time_sta_ui $time] $pin]
    }
  }
  set values [lmap entry $times {lindex $entry 0}]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  dict set means $clock $mean
  set sorted [lsort -real -index 0 $times]
  lassign [lindex $sorted 0] earliest early_pin
  lassign [lindex $sorted end] latest late_pin
  set off [expr {max($latest - $mean, $mean - $earliest)}]
  puts [format "Clock: %s, %s insertion delay %.3f / %.3f / %.3f ns (min / mean / max) at %d registers" \
    $label $clock $earliest $mean $latest $count]
  puts [format "Clock: %s, %s skew %.3f ns, earliest %s, latest %s" \
    $label $clock [expr {$latest - $earliest}] [get_full_name $early_pin] [get_full_name $late_pin]]
  set outside [llength [lmap entry $times {
    if {abs([lindex $entry 0] - $mean) <= $arrival_window} continue
    set entry
  }]]
  if {$outside} {
    puts [format "Clock: %s, FAIL, %d registers of %s lie over %.2f ns from the mean, up to %.3f ns" \
      $label $outside $clock $arrival_window $off]
    incr failures
  } else {
    puts [format "Clock: %s, %s registers all lie within %.2f ns of the mean" $label $clock $arrival_window]
  }
}

# Compare each memory clock pin with its clock's mean register arrival
# A hardened block's clock pin is listed too, without a limit, since its registers sit behind its own tree.
set memory_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set memories 0
foreach master [::clock_arrival::macros] {
  foreach cell [get_cells -quiet * -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      if {![llength [get_property $pin clocks]]} {
        continue
      }
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict for {scene time} $corners {
          set time [sta::time_sta_ui $time]
          set lead [expr {[dict get $means $clock] - $time}]
          if {$master ni $memory_masters} {
            puts [format "Clock: %s, block pin %s arrival %.3f ns, %.3f ns ahead" $label [get_full_name $pin] $time $lead]
            continue
          }
          incr memories
          set verdict ""
          if {$lead < $lead_limit} {
            set verdict ", FAIL, below the limit"
            incr failures
          }
          puts [format "Clock: %s, %s arrival %.3f ns, lead %.3f ns%s" $label [get_full_name $pin] $time $lead $verdict]
        }
      }
    }
  }
}
puts "Clock: $label, $memories memory clock pins measured"

# Find a clock path slew limit in the constraints
set slew_limit ""
set stream [open $sdc]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]} {
    if {![regexp {\s([0-9]*\.?[0-9]+)(\s|$)} $line -> value]} {
      close $stream
      error "Clock: $label, no value in '$line'"
    }
    if {$slew_limit eq "" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
}
close $stream
if {$slew_limit eq ""} {
  puts "Clock: $label, [file tail $sdc] sets no set_max_transition -clock_path, so the worst slew is only recorded"
}

# Measure the slew at every clock network pin
set worst 0.0
set worst_pin ""
set over 0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr over
    if {$over <= 20} {
      puts [format "Clock: %s, slew %.3f ns at %s" $label $slew [get_full_name $pin]]
    }
  }
}
puts [format "Clock: %s, worst clock slew %.3f ns at %s" $label $worst $worst_pin]
if {$over} {
  puts [format "Clock: %s, FAIL, %d clock pins over the %.3f ns limit" $label $over $slew_limit]
  incr failures
} elseif {$slew_limit ne ""} {
  puts [format "Clock: %s, every clock pin within the %.3f ns limit" $label $slew_limit]
}

# Give the verdict of this corner and mode
if {$failures} {
  puts "Clock: $label FAIL"
  exit 1
}
puts "Clock: $label PASS"
exit 0
