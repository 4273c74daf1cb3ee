# Paths of a routed stage

# Check the inputs
foreach name {ROUND_STAGE ROUND_OUT CLOCKED_SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Paths: $name is not set"
  }
}
set stage $::env(ROUND_STAGE)
set spef $::env(OBJECTS_DIR)/${stage}_slow.spef
foreach file [list $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/5_route.sdc $spef $::env(CLOCKED_SDC_FILE)] {
  if {![file exists $file]} {
    error "Paths: $file is missing"
  }
}
set endpoint_file [expr {[info exists ::env(ROUND_ENDPOINTS)] ? $::env(ROUND_ENDPOINTS) : ""}]
if {$endpoint_file ne "" && ![file exists $endpoint_file]} {
  error "Paths: $endpoint_file is missing"
}
set pattern [expr {[info exists ::env(ROUND_ENDPOINT_PATTERN)] ? $::env(ROUND_ENDPOINT_PATTERN) : "*/GATE"}]
set path_count [expr {[info exists ::env(ROUND_PATH_COUNT)] ? $::env(ROUND_PATH_COUNT) : 7}]
set slack_bound [expr {[info exists ::env(ROUND_SLACK_BOUND)] ? $::env(ROUND_SLACK_BOUND) : 2.0}]
file mkdir $::env(ROUND_OUT)

# Load the stage with its slow-corner wires, timed as the repair rounds' check times setup
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]
puts "Paths: $stage loaded with $spef"

# Return a cell as name|master|x|y|orientation
proc cell_key {inst} {
  lassign [$inst getLocation] x y
  return [format "%s|%s|%.3f|%.3f|%s" [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [$inst getOrient]]
}

# Return the cells and nets of the clock path that ends at a clock pin, from the pin up to the clock port
proc clock_path {iterm} {
  set cells {}
  set nets {}
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets [$net getName]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      break
    }
    set inst [$driver getInst]
    lappend cells [cell_key $inst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
  }
  return [list $cells $nets]
}

# Return a net's pins with their cells' masters and places, which change when its wires must change
proc net_pins {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return "missing"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[cell_key [$iterm getInst]]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port|[$bterm getName]"
  }
  return [join [lsort $pins] " "]
}

# Return a net's routed length on each layer in microns, and its via count
set ::wire_decoder [odb::dbWireDecoder]
proc net_wires {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return [list {} 0]
  }
  set lengths [dict create]
  set vias 0
  set decoder $::wire_decoder
  $decoder begin [$net getWire]
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set layer [[$decoder getLayer] getName]
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $length
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      incr vias
    }
  }
  set microns {}
  dict for {layer length} $lengths {
    lappend microns $layer [format %.2f [ord::dbu_to_microns $length]]
  }
  return [list $microns $vias]
}

# Return an endpoint's slack, the cells of its data path and of both clock paths, the nets of its data path and of
# its clock paths, and the net of each pin
proc path_record {path_end} {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [sta::time_sta_ui [$path_end slack]]
  set cells {}
  set nets {}
  set pins {}
  set clock_pins {}
  foreach point [get_property $path_end points] {
    set sta_pin [get_property $point pin]
    set pin [sta::sta_to_db_pin $sta_pin]
    if {$pin eq "NULL"} {
      continue
    }
    set key [cell_key [$pin getInst]]
    if {[lsearch -exact $cells $key] < 0} {
      lappend cells $key
    }
    set net [expr {[$pin getNet] eq "NULL" ? "" : [[$pin getNet] getName]}]
    lappend pins [get_full_name $sta_pin] $net
    if {$net ne "" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
    if {[llength $cells] == 1 && ![llength $clock_pins] && [[$pin getInst] findITerm CLK] ne "NULL"} {
      lappend clock_pins [[$pin getInst] findITerm CLK]
    }
  }
  set end_pin [sta::sta_to_db_pin [get_property $path_end endpoint]]
  if {$end_pin ne "NULL" && [[$end_pin getInst] findITerm CLK] ne "NULL"} {
    lappend clock_pins [[$end_pin getInst] findITerm CLK]
  }
  set clocks {}
  set clock_nets {}
  foreach clock_pin $clock_pins {
    lassign [clock_path $clock_pin] path_cells path_nets
    lappend clocks [join $path_cells " "]
    foreach net $path_nets {
      if {[lsearch -exact $clock_nets $net] < 0} {
        lappend clock_nets $net
      }
    }
  }
  return [list $endpoint $slack $cells $clocks $nets $clock_nets $pins]
}

# Find a pin by its full name, which may hold brackets
proc find_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    error "Paths: pin $name not found"
  }
  return $pin
}

# Record every setup endpoint within the bound, worst first
set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $slack_bound -sort_by_slack]
puts "Paths: [llength $path_ends] endpoints with setup slack under $slack_bound ns"
set out [open $::env(ROUND_OUT)/endpoints.tsv w]
set named {}
foreach path_end $path_ends {
  lassign [path_record $path_end] endpoint slack cells clocks nets clock_nets
  puts $out [join [list $endpoint [format %.4f $slack] [join $cells " "] [join $clocks ";"] [join $nets " "] \
    [join $clock_nets " "]] "\t"]
  if {[string match $pattern $endpoint] && [llength $named] < $path_count} {
    lappend named $endpoint
  }
}
close $out

# Take the named paths from a file, or else the worst endpoints that match the pattern
if {$endpoint_file ne ""} {
  set channel [open $endpoint_file]
  set named [split [string trim [read $channel]] \n]
  close $channel
}
set out [open $::env(ROUND_OUT)/named.txt w]
puts $out [join $named \n]
close $out

# Report the named paths in full, with the net of each pin and the routed wires of each net
set path_nets [dict create]
set pin_out [open $::env(ROUND_OUT)/pins.tsv w]
set bodies {}
foreach endpoint $named {
  set pin [find_pin $endpoint]
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -to $pin -format json -fields {slew cap input_pins fanout}
  set text [string trim [sta::redirect_string_end]]
  if {![regexp {^\{"checks": \[(.*)\]\s*\}$} $text -> body]} {
    error "Paths: no path report for $endpoint"
  }
  lappend bodies [string trim $body]
  lassign [path_record [find_timing_paths -path_delay max -corner slow -to $pin]] - - - - nets clock_nets pins
  foreach net [concat $nets $clock_nets] {
    dict set path_nets $net 1
  }
  foreach {name net} $pins {
    puts $pin_out "$endpoint\t$name\t$net"
  }
}
close $pin_out
set out [open $::env(ROUND_OUT)/paths.json w]
puts $out "\[[join $bodies ,\n]\]"
close $out
set out [open $::env(ROUND_OUT)/wires.tsv w]
foreach net [dict keys $path_nets] {
  lassign [net_wires $net] lengths vias
  set db_net [$block findNet $net]
  puts $out "$net\t$lengths\t$vias\t[$db_net getSigType]"
}
close $out

# Record the pins and the routed length of every signal net
set out [open $::env(ROUND_OUT)/nets.tsv w]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    set length 0.0
    foreach {layer microns} [lindex [net_wires [$net getName]] 0] {
      set length [expr {$length + $microns}]
    }
    puts $out "[$net getName]\t[net_pins [$net getName]]\t[format %.2f $length]"
  }
}
close $out
puts "Paths: [llength $path_ends] endpoints, [llength $named] named paths and [dict size $path_nets] of their nets\
  written to $::env(ROUND_OUT)"
