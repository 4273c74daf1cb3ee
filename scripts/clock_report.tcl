# Clock tree report of one corner and mode

set corner $::env(CLOCK_CORNER)
set sdc $::env(CLOCK_SDC)
set label "$corner [file tail $sdc]"
set failures 0
puts "Clock: $label, reading [file tail $::env(CLOCK_DB)]"

# Slew limit at a partition's clock pin
# The partition's view, to which the top's tree is balanced, counts its latency from a sharp edge, and these slews
# delay the routed partition's registers by 50 ps against it, the hold uncertainty that the plan gives that error.
set block_slew_limits {slow 0.14 fast 0.32}
if {![dict exists $block_slew_limits $corner]} {
  error "Clock: corner $corner is neither slow nor fast"
}
set block_slew_limit [dict get $block_slew_limits $corner]

# Read the design with its built tree
# A SPEF is read ahead of the constraints, as sign-off reads it, and every driver with loads must then have its
# parasitics. The timer takes a slash in a name as a step into a kept module, so the names of cells and nets outside
# them are escaped first, as the hand-off escapes them. Read with the SPEF's own divider instead, the SPEF missed
# every top-level net whose name holds a slash, such as the tree's clknet_4_1__leaf_u_config_decoder/output_clk, and
# 2,903 drivers of the top of run T8 had no parasitics. An estimate needs the clocks, to give clock nets their own
# wire RC, so it follows them.
foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
  source [file join [file dirname [info script]] handoff names.tcl]
  escape_names [ord::get_db_block]
  read_spef $spef
  set parasitics [file tail $spef]
  source [file join [file dirname [info script]] parasitic_annotation.tcl]
  set annotation [parasitic_annotation "Clock: $label"]
  puts [format "Clock: %s, %d unannotated drivers, %d of them without loads, and %d partly annotated" $label \
    [dict get $annotation unannotated] [dict get $annotation dangling] [dict get $annotation partial]]
  set missing [dict get $annotation missing]
  if {[llength $missing]} {
    puts [join [lrange $missing 0 40] \n]
    puts "Clock: $label, FAIL, [llength $missing] drivers with loads lack parasitics"
    incr failures
  }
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

# Read the uncertainties and any clock path slew limit from the constraints
set uncertainty [dict create]
set slew_limit ""
set stream [open $sdc]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_clock_uncertainty\s+(.*)$} $line -> words]} {
    set sides {}
    set value ""
    set names {}
    foreach word [string map {[ " " ] " " \{ " " \} " " get_clocks " "} $words] {
      if {$word in {-setup -hold}} {
        lappend sides [string range $word 1 end]
      } elseif {[string match -* $word]} {
        set names {}
        break
      } elseif {$value eq "" && [string is double -strict $word]} {
        set value $word
      } else {
        lappend names $word
      }
    }
    if {![llength $sides]} {
      set sides {setup hold}
    }
    foreach name $names {
      foreach side $sides {
        dict set uncertainty $name $side $value
      }
    }
  }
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
# Memories and blocks are left out, because the port budgets count from the registers alone. The spread is a figure
# only, since each level times its paths at the registers' own arrivals and sign-off holds the port registers.
set means [dict create]
set register_slew 0.0
set register_slew_pin ""
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict size $arrivals]} {
  error "Clock: $label, no register has a clock arrival"
}
dict for {clock pins} $arrivals {
  set times {}
  dict for {pin corners} $pins {
    dict for {scene time} $corners {
      set time [sta::time_sta_ui $time]
      lappend times [list $time $pin]
    }
    set slew [get_property $pin slew_max]
    if {$slew > $register_slew} {
      set register_slew $slew
      set register_slew_pin [get_full_name $pin]
    }
  }
  set values [lmap entry $times {lindex $entry 0}]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  dict set means $clock $mean
  set sorted [lsort -real -index 0 $times]
  lassign [lindex $sorted 0] earliest early_pin
  lassign [lindex $sorted end] latest late_pin
  puts [format "Clock: %s, %s insertion delay %.3f / %.3f / %.3f ns (min / mean / max) at %d registers" \
    $label $clock $earliest $mean $latest $count]
  puts [format "Clock: %s, %s spread %.3f ns, %.3f ns before and %.3f ns after the mean, earliest %s, latest %s" \
    $label $clock [expr {$latest - $earliest}] [expr {$mean - $earliest}] [expr {$latest - $mean}] \
    [get_full_name $early_pin] [get_full_name $late_pin]]
}

# Return the worst path end of each endpoint that the search finds
proc path_ends {side args} {
  return [find_timing_paths {*}$args -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
}

# Bound each memory's clock lead by its data paths
# The lead must let the data into the memory meet the pins' hold and setup, and the read data the capture registers'
# setup and hold. The bounds take each clock pin's mid arrival and leave out the common path credit, so their margins
# come out a little smaller than the slack of the same checks.
set memory_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set memories 0
set memory_slew 0.0
set memory_slew_pin ""
foreach cell [get_cells -quiet * -filter "ref_name =~ RM_IHPSG13_1P_*"] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] ni $memory_masters} {
    error "Clock: $label, $name is a memory that the plan does not list"
  }
  set clock_pin ""
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_name $pin] eq "A_CLK"} {
      set clock_pin $pin
    } elseif {![sta::is_clock $pin]} {
      lappend inputs $pin
    }
  }
  if {$clock_pin eq "" || ![llength $inputs]} {
    error "Clock: $label, $name has no A_CLK pin or no data input"
  }
  set clocks [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
  if {[dict size $clocks] != 1} {
    puts "Clock: $label, FAIL, $name/A_CLK is reached by [dict size $clocks] clocks"
    incr failures
    continue
  }
  incr memories
  set clock [lindex [dict keys $clocks] 0]
  set time [sta::time_sta_ui [lindex [dict values [dict get $clocks $clock]] 0]]
  set mean [dict get $means $clock]
  set lead [expr {$mean - $time}]
  set slew [get_property $clock_pin slew_max]
  if {$slew > $memory_slew} {
    set memory_slew $slew
    set memory_slew_pin $name/A_CLK
  }
  set period [get_property [get_clocks $clock] period]
  if {![dict exists $uncertainty $clock setup] || ![dict exists $uncertainty $clock hold]} {
    error "Clock: $label, [file tail $sdc] gives $clock no setup and hold uncertainty"
  }
  set setup_margin [dict get $uncertainty $clock setup]
  set hold_margin [dict get $uncertainty $clock hold]
  puts [format "Clock: %s, %s/A_CLK arrival %.3f ns, lead %.3f ns, slew %.3f ns" $label $name $time $lead $slew]

  # Bound it by the pins' hold and setup
  set hold_bound ""
  foreach end [path_ends min -to $inputs] {
    set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $mean}]
    set hold [sta::time_sta_ui [$end margin]]
    set bound [expr {$hold + $hold_margin - $data}]
    if {$hold_bound eq "" || $bound > $hold_bound} {
      set hold_bound $bound
      set hold_text [format "hold %.3f ns at %s, data %.3f ns after the mean" $hold [get_name [$end pin]] $data]
    }
  }
  set setup_bound ""
  foreach end [path_ends max -to $inputs] {
    set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $mean}]
    set setup [sta::time_sta_ui [$end margin]]
    set bound [expr {$period - $setup_margin - $setup - $data}]
    if {$setup_bound eq "" || $bound < $setup_bound} {
      set setup_bound $bound
      set setup_text [format "setup %.3f ns at %s, data %.3f ns after the mean" $setup [get_name [$end pin]] $data]
    }
  }

  # Bound it by the capture registers' setup and hold
  set read_setup_bound ""
  foreach end [path_ends max -from $cell] {
    set read [expr {[sta::time_sta_ui [$end data_arrival_time]] - $time}]
    set capture [expr {[sta::time_sta_ui [$end target_clk_delay]] - $mean}]
    set bound [expr {$read + [sta::time_sta_ui [$end margin]] + $setup_margin - $period - $capture}]
    if {$read_setup_bound eq "" || $bound > $read_setup_bound} {
      set read_setup_bound $bound
      set read_setup_text [format "read %.3f ns into %s" $read [get_full_name [[$end pin] instance]]]
    }
  }
  set read_hold_bound ""
  foreach end [path_ends min -from $cell] {
    set read [expr {[sta::time_sta_ui [$end data_arrival_time]] - $time}]
    set capture [expr {[sta::time_sta_ui [$end target_clk_delay]] - $mean}]
    set bound [expr {$read - [sta::time_sta_ui [$end margin]] - $hold_margin - $capture}]
    if {$read_hold_bound eq "" || $bound < $read_hold_bound} {
      set read_hold_bound $bound
      set read_hold_text [format "read %.3f ns into %s" $read [get_full_name [[$end pin] instance]]]
    }
  }
  if {"" in [list $hold_bound $setup_bound $read_setup_bound $read_hold_bound]} {
    puts "Clock: $label, FAIL, $name lacks a timed write or read path, so its lead has no bound"
    incr failures
    continue
  }

  # Compare the lead with the tighter bound on each side
  puts [format "Clock: %s, %s lead at least %.3f ns for the write hold (%s), %.3f ns for the read setup (%s)" \
    $label $name $hold_bound $hold_text $read_setup_bound $read_setup_text]
  puts [format "Clock: %s, %s lead at most %.3f ns for the write setup (%s), %.3f ns for the read hold (%s)" \
    $label $name $setup_bound $setup_text $read_hold_bound $read_hold_text]
  set lower [expr {max($hold_bound, $read_setup_bound)}]
  set upper [expr {min($setup_bound, $read_hold_bound)}]
  if {$lead < $lower} {
    puts [format "Clock: %s, %s, FAIL, lead %.3f ns below %.3f ns" $label $name $lead $lower]
    incr failures
  } elseif {$lead > $upper} {
    puts [format "Clock: %s, %s, FAIL, lead %.3f ns above %.3f ns" $label $name $lead $upper]
    incr failures
  } else {
    puts [format "Clock: %s, %s lead %.3f ns within %.3f to %.3f ns" $label $name $lead $lower $upper]
  }
}
puts "Clock: $label, $memories memory clock pins measured"

# Compare each block clock pin with the mean and its slew with the limit
set block_slew 0.0
set block_slew_pin ""
foreach master [::clock_arrival::macros] {
  if {$master in $memory_masters} {
    continue
  }
  foreach cell [get_cells -quiet * -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
        set slew [get_property $pin slew_max]
        if {$slew > $block_slew} {
          set block_slew $slew
          set block_slew_pin [get_full_name $pin]
        }
        set verdict ""
        if {$slew > $block_slew_limit} {
          set verdict [format ", FAIL, slew over %.2f ns" $block_slew_limit]
          incr failures
        }
        puts [format "Clock: %s, block pin %s arrival %.3f ns, %.3f ns ahead, slew %.3f ns%s" \
          $label [get_full_name $pin] $time [expr {[dict get $means $clock] - $time}] $slew $verdict]
      }
    }
  }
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
puts [format "Clock: %s, worst register clock slew %.3f ns at %s" $label $register_slew $register_slew_pin]
if {$memory_slew_pin ne ""} {
  puts [format "Clock: %s, worst memory clock slew %.3f ns at %s" $label $memory_slew $memory_slew_pin]
}
if {$block_slew_pin ne ""} {
  puts [format "Clock: %s, worst block clock slew %.3f ns at %s, limit %.2f ns" \
    $label $block_slew $block_slew_pin $block_slew_limit]
}
if {$slew_limit eq ""} {
  puts "Clock: $label, [file tail $sdc] sets no set_max_transition -clock_path"
} elseif {$over} {
  puts [format "Clock: %s, FAIL, %d clock pins over the %.3f ns limit" $label $over $slew_limit]
  incr failures
} else {
  puts [format "Clock: %s, every clock pin within the %.3f ns limit" $label $slew_limit]
}

# Give the verdict of this corner and mode
if {$failures} {
  puts "Clock: $label FAIL"
  exit 1
}
puts "Clock: $label PASS"
exit 0
