# Wire estimate against extraction

# Check the inputs
# WIRE_DB is a routed database, WIRE_SDC its constraints, read in order, and WIRE_LIBERTY the slow corner's views.
# WIRE_SPEF holds label=file pairs of its extraction at the slow corner, WIRE_RC label=file pairs of the layer RC
# settings to judge, and WIRE_OUT the folder for the results. Every file must exist.
proc wire_input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "Wire estimate: $name is not set"
  }
  return $::env($name)
}

proc wire_pairs {name} {
  set pairs {}
  foreach entry [wire_input $name] {
    if {![regexp {^([^=]+)=(.+)$} $entry -> label path]} {
      error "Wire estimate: $name entry '$entry' is not label=file"
    }
    lappend pairs $label $path
  }
  return $pairs
}

set database [wire_input WIRE_DB]
set constraints [wire_input WIRE_SDC]
set libraries [wire_input WIRE_LIBERTY]
set extractions [wire_pairs WIRE_SPEF]
set settings [wire_pairs WIRE_RC]
set out [wire_input WIRE_OUT]
foreach path [list $database {*}$constraints {*}$libraries {*}[dict values $extractions] {*}[dict values $settings]] {
  if {![file isfile $path]} {
    error "Wire estimate: missing input $path"
  }
}
file mkdir $out
puts "Wire estimate: [file tail $database], extractions [dict keys $extractions], settings [dict keys $settings]"

# Load the routed design at the slow corner
define_corners slow
foreach library $libraries {
  read_liberty -corner slow $library
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::clock_tree_built 1
foreach file $constraints {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set units [$block getDbUnitsPerMicron]

# Name the routing layers and cuts
set metals {}
set cuts {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    lappend metals [$layer getName]
  } elseif {[$layer getType] eq "CUT" && [$layer getName] ne "Cont"} {
    lappend cuts [$layer getName]
  }
}
puts "Wire estimate: layers $metals, cuts $cuts"

# Outline the memories
# A wire counts as crossing a memory where it runs over it for more than 10 um, so that the short wires into its
# pins do not count.
set memories {}
set reach [expr {10 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend memories [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "Wire estimate: [llength $memories] memories"

# Measure each net's routed wires
# Length is counted between the points of each path on its layer, and each via on its cut layer.
set decoder [odb::dbWireDecoder]
proc wire_measure {net} {
  global memories decoder reach
  set lengths [dict create]
  set vias [dict create]
  set over 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias $over]
  }
  $decoder begin $wire
  set previous {}
  set layer ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_SHORT
        || $opcode == $::odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set previous [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] == 2} {
        lassign $previous x0 y0
        lassign $point x1 y1
        dict incr lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {!$over} {
          set xl [expr {min($x0, $x1)}]
          set xh [expr {max($x0, $x1)}]
          set yl [expr {min($y0, $y1)}]
          set yh [expr {max($y0, $y1)}]
          foreach memory $memories {
            lassign $memory name mxl myl mxh myh
            set inside_x [expr {min($xh, $mxh) - max($xl, $mxl)}]
            set inside_y [expr {min($yh, $myh) - max($yl, $myl)}]
            if {$inside_x >= 0 && $inside_y >= 0 && max($inside_x, $inside_y) > $reach} {
              set over 1
              break
            }
          }
        }
      }
      set previous $point
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set cut [[[$via getBottomLayer] getUpperLayer] getName]
      dict incr vias $cut
      set layer [[$decoder getLayer] getName]
    }
  }
  return [list $lengths $vias $over]
}

set nets {}
set measured [dict create]
set db_names [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$net getName]]
  set measure [wire_measure $net]
  dict set measured $name $measure
  dict set db_names $name [$net getName]
  lappend nets $name
}
puts "Wire estimate: [llength $nets] routed signal and clock nets measured"

# Read a SPEF's total capacitance (pF) and resistance (ohm) of each net
# The total of a net's resistors is its wire and via resistance, whatever the tree's shape.
proc wire_read_spef {path} {
  set totals [dict create]
  set names [dict create]
  set cap_unit 1.0
  set res_unit 1.0
  set section ""
  set net ""
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match //* $line]} {
      continue
    }
    set first [lindex [split $line] 0]
    if {$first eq "*C_UNIT"} {
      lassign $line -> value unit
      set cap_unit [expr {$value * [dict get {PF 1.0 FF 1e-3 NF 1e3} [string toupper $unit]]}]
    } elseif {$first eq "*R_UNIT"} {
      lassign $line -> value unit
      set res_unit [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
    } elseif {$first eq "*NAME_MAP"} {
      set section map
    } elseif {$first eq "*D_NET"} {
      set section net
      set key [lindex [split $line] 1]
      set net [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
      dict set totals $net [list [expr {[lindex [split $line] 2] * $cap_unit}] 0.0]
    } elseif {$first eq "*RES"} {
      set section res
    } elseif {$first eq "*CAP" || $first eq "*CONN"} {
      set section net
    } elseif {$first eq "*END"} {
      set section ""
    } elseif {$section eq "map" && [string index $first 0] eq "*"} {
      dict set names $first [string map {\\ {}} [lindex [split $line] 1]]
    } elseif {$section eq "map"} {
      set section ""
    } elseif {$section eq "res"} {
      lassign [split $line] -> from to value
      dict set totals $net [list [lindex [dict get $totals $net] 0] \
        [expr {[lindex [dict get $totals $net] 1] + $value * $res_unit}]]
    }
  }
  close $channel
  return $totals
}

# Read each extraction
set extracted [dict create]
dict for {label path} $extractions {
  dict set extracted $label [wire_read_spef $path]
  set found 0
  foreach name $nets {
    if {[dict exists $extracted $label $name]} {
      incr found
    }
  }
  set count [dict size [dict get $extracted $label]]
  puts "Wire estimate: extraction $label, $count nets, $found of the routed nets found"
  if {$found < 0.95 * [llength $nets]} {
    error "Wire estimate: extraction $label names under 95% of the routed nets"
  }
}

# Solve a least-squares fit of y over the columns of x, by its normal equations
proc wire_fit {rows columns} {
  set count [llength $columns]
  for {set i 0} {$i < $count} {incr i} {
    for {set j 0} {$j <= $count} {incr j} {
      set a($i,$j) 0.0
    }
  }
  foreach row $rows {
    lassign $row x y
    for {set i 0} {$i < $count} {incr i} {
      set xi [lindex $x $i]
      if {$xi == 0} {
        continue
      }
      for {set j 0} {$j < $count} {incr j} {
        set a($i,$j) [expr {$a($i,$j) + $xi * [lindex $x $j]}]
      }
      set a($i,$count) [expr {$a($i,$count) + $xi * $y}]
    }
  }
  # Eliminate with partial pivoting
  for {set k 0} {$k < $count} {incr k} {
    set pivot $k
    for {set i [expr {$k + 1}]} {$i < $count} {incr i} {
      if {abs($a($i,$k)) > abs($a($pivot,$k))} {
        set pivot $i
      }
    }
    if {abs($a($pivot,$k)) < 1e-30} {
      error "Wire estimate: the fit has no data for [lindex $columns $k]"
    }
    for {set j 0} {$j <= $count} {incr j} {
      set swap $a($k,$j)
      set a($k,$j) $a($pivot,$j)
      set a($pivot,$j) $swap
    }
    for {set i [expr {$k + 1}]} {$i < $count} {incr i} {
      set factor [expr {$a($i,$k) / $a($k,$k)}]
      for {set j $k} {$j <= $count} {incr j} {
        set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}]
      }
    }
  }
  set result {}
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set sum $a($i,$count)
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set sum [expr {$sum - $a($i,$j) * [lindex $result [expr {$j - $i - 1}]]}]
    }
    set result [linsert $result 0 [expr {$sum / $a($i,$i)}]]
  }
  return [dict create {*}[concat {*}[lmap column $columns value $result {list $column $value}]]]
}

# Fit each extraction's capacitance and resistance per micron of each layer, and per via
# Nets under 5 um are left out, since their pins' own shapes outweigh their wires.
set fits [dict create]
dict for {label totals} $extracted {
  set cap_rows {}
  set res_rows {}
  foreach name $nets {
    if {![dict exists $totals $name]} {
      continue
    }
    lassign [dict get $measured $name] lengths vias
    set x {}
    set total 0.0
    foreach metal $metals {
      set length [expr {[dict exists $lengths $metal] ? [dict get $lengths $metal] / double($units) : 0.0}]
      lappend x $length
      set total [expr {$total + $length}]
    }
    if {$total < 5.0} {
      continue
    }
    set via_count 0
    foreach cut $cuts {
      incr via_count [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
    }
    lassign [dict get $totals $name] cap res
    lappend cap_rows [list $x $cap]
    lappend res_rows [list [concat $x $via_count] $res]
  }
  set used_metals {}
  set used_index {}
  foreach metal $metals index [lsearch -all $metals *] {
    set sum 0.0
    foreach row $cap_rows {
      set sum [expr {$sum + [lindex $row 0 $index]}]
    }
    if {$sum > 100.0} {
      lappend used_metals $metal
      lappend used_index $index
    }
  }
  set cap_rows [lmap row $cap_rows {list [lmap index $used_index {lindex $row 0 $index}] [lindex $row 1]}]
  set res_rows [lmap row $res_rows {
    list [concat [lmap index $used_index {lindex $row 0 $index}] [lindex $row 0 end]] [lindex $row 1]
  }]
  dict set fits $label cap [wire_fit $cap_rows $used_metals]
  dict set fits $label res [wire_fit $res_rows [concat $used_metals via]]
  puts "Wire estimate: extraction $label, fit over [llength $cap_rows] nets"
  foreach metal $used_metals {
    puts [format "Wire estimate:   %-8s %7.4f fF/um %7.4f ohm/um" $metal \
      [expr {1e3 * [dict get $fits $label cap $metal]}] [dict get $fits $label res $metal]]
  }
  puts [format "Wire estimate:   via      %7.2f ohm" [dict get $fits $label res via]]
}

# Judge each layer RC setting on the same wires
# Each setting gives two estimates: its values times the routed length of each layer and the vias, and the tool's
# own estimate from the global route, as the flow reads it up to detailed routing.
set estimates [dict create]
set corner [sta::cmd_scene]
dict for {label path} $settings {
  source $path
  set per_layer [dict create]
  foreach metal $metals {
    set layer [$tech findLayer $metal]
    # Resistance in ohm and capacitance in farad per metre
    dict set per_layer $metal [list [est::layer_resistance $layer $corner] [est::layer_capacitance $layer $corner]]
  }
  set via_res [dict create]
  foreach cut $cuts {
    dict set via_res $cut [[$tech findLayer $cut] getResistance]
  }
  set totals [dict create]
  foreach name $nets {
    lassign [dict get $measured $name] lengths vias
    set cap 0.0
    set res 0.0
    dict for {metal length} $lengths {
      if {[dict exists $per_layer $metal]} {
        lassign [dict get $per_layer $metal] r c
        set microns [expr {$length / double($units)}]
        set res [expr {$res + $r * 1e-6 * $microns}]
        set cap [expr {$cap + $c * 1e6 * $microns}]
      }
    }
    dict for {cut count} $vias {
      if {[dict exists $via_res $cut]} {
        set res [expr {$res + $count * [dict get $via_res $cut]}]
      }
    }
    dict set totals $name [list $cap $res]
  }
  dict set estimates "$label layers" $totals
  set spef [file join $out estimate_$label.spef]
  estimate_parasitics -global_routing -spef_file $spef
  dict set estimates "$label global route" [wire_read_spef $spef]
  puts "Wire estimate: setting $label:"
  foreach metal $metals {
    lassign [dict get $per_layer $metal] r c
    puts [format "Wire estimate:   %-8s %7.4f fF/um %7.4f ohm/um" $metal [expr {$c * 1e9}] [expr {$r * 1e-6}]]
  }
}

# Read the figures that the repair rounds' stop rule reads, and the pins over a limit
# Slew and load are counted with test_mode free and setup with scan_en low, as the stop rule counts them.
proc wire_figures {} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [worst_slack -max]
  set total [total_negative_slack -max]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set_case_analysis 0 [get_ports test_mode]
  return [list $setup $total $slews $loads $report]
}

# Find the net of every pin that a limit report names
proc wire_report_nets {report} {
  set found {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $pin_name]
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      if {$net ne ""} {
        lappend found [string map {\\ {}} [get_full_name $net]]
      }
    }
  }
  return [lsort -unique $found]
}

# Read the worst slew over each net's pins
proc wire_slews {names} {
  global db_names
  set slews [dict create]
  foreach name $names {
    set net [get_nets -quiet [dict get $db_names $name]]
    set worst 0.0
    if {$net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    dict set slews $name $worst
  }
  return $slews
}

# Put one set of parasitics on the timer: an extraction, or a setting's estimate from the global route
proc wire_apply {label} {
  global extractions settings
  if {[dict exists $extractions $label]} {
    read_spef [dict get $extractions $label]
  } else {
    source [dict get $settings $label]
    estimate_parasitics -global_routing
  }
}

# Read the figures under each set of parasitics
set sources [concat [dict keys $extractions] [dict keys $settings]]
set figures [dict create]
set missing [dict create]
foreach label $sources {
  wire_apply $label
  lassign [wire_figures] setup total slews loads report
  dict set figures $label [list $setup $total $slews $loads]
  dict set missing $label [wire_report_nets $report]
  puts [format "Wire estimate: %-12s setup %7.3f ns, TNS %9.3f ns, slew %3d, capacitance %3d, nets over a limit %d" \
    $label $setup $total $slews $loads [llength [dict get $missing $label]]]
}

# Choose the nets to show
# These are the nets over a limit under any extraction, the twenty of most extracted capacitance, and the ten of
# most capacitance among those that cross a memory.
set reference [lindex [dict keys $extractions] end]
set chosen {}
dict for {label names} $missing {
  if {[dict exists $extractions $label]} {
    lappend chosen {*}$names
  }
}
set by_cap [lsort -real -decreasing -index 1 [lmap name $nets {
  set table [dict get $extracted $reference]
  list $name [expr {[dict exists $table $name] ? [lindex [dict get $table $name] 0] : 0.0}]
}]]
foreach entry [lrange $by_cap 0 19] {
  lappend chosen [lindex $entry 0]
}
set crossing 0
foreach entry $by_cap {
  if {[lindex [dict get $measured [lindex $entry 0]] 2] && [incr crossing] <= 10} {
    lappend chosen [lindex $entry 0]
  }
}
set chosen [lsort -unique $chosen]

# Read the worst slew of each chosen net under each set of parasitics
set slews [dict create]
foreach label $sources {
  wire_apply $label
  dict set slews $label [wire_slews $chosen]
}

# Read the global route's and the detailed route's length on each layer
set lengths_file [file join $out wire_lengths.csv]
set part [file join $out wire_length.part]
file delete $lengths_file
foreach name $chosen {
  report_wire_length -net [dict get $db_names $name] -global_route -detailed_route -verbose -file $part
  set channel [open $part r]
  set text [read $channel]
  close $channel
  set lines [split [string trimright $text \n] \n]
  set channel [open $lengths_file a]
  if {[file size $lengths_file] == 0} {
    puts $channel [lindex $lines 0]
  }
  puts $channel [join [lrange $lines 1 end] \n]
  close $channel
}
file delete $part
set routes [dict create]
set channel [open $lengths_file r]
gets $channel header
set columns [split [string trim $header] " "]
while {[gets $channel line] >= 0} {
  set fields [split [string trim $line] " "]
  if {[llength $fields] < 5} {
    continue
  }
  set tool [string trimright [lindex $fields 0] :]
  set name [string map {\\ {}} [lindex $fields 1]]
  set layers {}
  foreach column [lrange $columns 5 end] value [lrange $fields 5 end] {
    if {$value ne "" && $value > 0} {
      lappend layers [string map {_wl {}} $column] $value
    }
  }
  dict set routes $name $tool [list [lindex $fields 2] [lindex $fields 4] $layers]
}
close $channel

# Find each net's driving cell
proc wire_driver {name} {
  global db_names
  set net [[ord::get_db_block] findNet [dict get $db_names $name]]
  if {$net eq "NULL"} {
    return "-"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return port
}

# Write every net's lengths and parasitics
set estimate_labels [dict keys $estimates]
set channel [open [file join $out wire_nets.csv] w]
puts $channel [join [concat net crosses_memory [lmap metal $metals {string cat $metal _um}] vias \
  [concat {*}[lmap label [concat [dict keys $extracted] $estimate_labels] {
    list "[string map {{ } _} $label]_fF" "[string map {{ } _} $label]_ohm"}]]] ,]
foreach name $nets {
  lassign [dict get $measured $name] lengths vias over
  set row [list $name $over]
  foreach metal $metals {
    lappend row [format %.2f [expr {[dict exists $lengths $metal] ? [dict get $lengths $metal] / double($units) : 0.0}]]
  }
  set via_count 0
  dict for {cut count} $vias {
    incr via_count $count
  }
  lappend row $via_count
  foreach table [concat [lmap label [dict keys $extracted] {dict get $extracted $label}] \
      [lmap label $estimate_labels {dict get $estimates $label}]] {
    if {[dict exists $table $name]} {
      lassign [dict get $table $name] cap res
      lappend row [format %.3f [expr {$cap * 1e3}]] [format %.1f $res]
    } else {
      lappend row {} {}
    }
  }
  puts $channel [join $row ,]
}
close $channel

# Write the summary
set summary [open [file join $out wire_estimate.txt] w]
proc wire_say {text} {
  global summary
  puts "Wire estimate: $text"
  puts $summary $text
}
wire_say "Database [file normalize $database]"
foreach {label path} $extractions {
  wire_say "Extraction $label: [file normalize $path]"
}

# Compare the layers' values
set routed [dict create]
set via_total 0
foreach name $nets {
  dict for {metal length} [lindex [dict get $measured $name] 0] {
    dict incr routed $metal $length
  }
  dict for {cut count} [lindex [dict get $measured $name] 1] {
    incr via_total $count
  }
}
wire_say ""
wire_say "Capacitance (fF/um) and resistance (ohm/um) of each layer, routed length (um), and resistance of a via (ohm)"
set head [format "%-10s %9s" layer routed]
foreach label [dict keys $settings] {
  append head [format " %14s %14s" "$label C" "$label R"]
}
foreach label [dict keys $fits] {
  append head [format " %14s %14s" "$label C" "$label R"]
}
wire_say $head
foreach metal [concat $metals via] {
  set length [expr {[dict exists $routed $metal] ? [dict get $routed $metal] / double($units) : 0}]
  if {$metal eq "via"} {
    set length $via_total
  }
  set line [format "%-10s %9.0f" $metal $length]
  foreach label [dict keys $settings] {
    source [dict get $settings $label]
    if {$metal eq "via"} {
      set value [[$tech findLayer Via2] getResistance]
      append line [format " %14s %14.2f" - $value]
    } else {
      set layer [$tech findLayer $metal]
      append line [format " %14.4f %14.4f" [expr {[est::layer_capacitance $layer $corner] * 1e9}] \
        [expr {[est::layer_resistance $layer $corner] * 1e-6}]]
    }
  }
  foreach label [dict keys $fits] {
    set cap -
    set res -
    if {[dict exists $fits $label cap $metal]} {
      set cap [format %.4f [expr {1e3 * [dict get $fits $label cap $metal]}]]
    }
    if {[dict exists $fits $label res $metal]} {
      set res [format %.4f [dict get $fits $label res $metal]]
    }
    append line [format " %14s %14s" $cap $res]
  }
  wire_say $line
}

# Compare the totals over all nets, over the long nets, and over the nets that cross a memory
proc wire_sum {table names} {
  set cap 0.0
  set res 0.0
  foreach name $names {
    if {[dict exists $table $name]} {
      lassign [dict get $table $name] c r
      set cap [expr {$cap + $c}]
      set res [expr {$res + $r}]
    }
  }
  return [list $cap $res]
}
set long_nets {}
set crossing_nets {}
foreach name $nets {
  lassign [dict get $measured $name] lengths vias over
  set total 0
  dict for {metal length} $lengths {
    incr total $length
  }
  if {$total > 200 * $units} {
    lappend long_nets $name
  }
  if {$over} {
    lappend crossing_nets $name
  }
}
set memory_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend memory_nets [string map {\\ {}} [$net getName]]
      }
    }
  }
}
set memory_nets [lsort -unique $memory_nets]

# Find the nets between the memories' column and the logic east of it
set column_east 0
foreach memory $memories {
  set column_east [expr {max($column_east, [lindex $memory 3])}]
}
set column_nets {}
foreach name $nets {
  set west 0
  set east 0
  foreach iterm [[$block findNet [dict get $db_names $name]] getITerms] {
    set x [[[$iterm getInst] getBBox] xMin]
    if {$x < $column_east} {
      set west 1
    } else {
      set east 1
    }
  }
  if {$west && $east} {
    lappend column_nets $name
  }
}
wire_say ""
wire_say "Total wire capacitance (pF) and resistance (kohm), and each estimate against $reference"
wire_say "The memory column ends at x = [format %.1f [expr {$column_east / double($units)}]] um"
foreach {group names} [list "all [llength $nets] nets" $nets "[llength $long_nets] nets over 200 um" $long_nets \
    "[llength $memory_nets] nets to a memory pin" $memory_nets \
    "[llength $column_nets] nets out of the memory column" $column_nets \
    "[llength $crossing_nets] nets over a memory" $crossing_nets] {
  lassign [wire_sum [dict get $extracted $reference] $names] base_cap base_res
  foreach label [concat [dict keys $extracted] $estimate_labels] {
    set table [expr {[dict exists $extracted $label] ? [dict get $extracted $label] : [dict get $estimates $label]}]
    lassign [wire_sum $table $names] cap res
    wire_say [format "%-36s %-24s C %9.2f (%+6.1f%%)  R %9.1f (%+6.1f%%)" $group $label $cap \
      [expr {$base_cap > 0 ? 100.0 * ($cap / $base_cap - 1) : 0}] [expr {$res * 1e-3}] \
      [expr {$base_res > 0 ? 100.0 * ($res / $base_res - 1) : 0}]]
  }
}

# Compare the figures
wire_say ""
wire_say "Setup WNS and TNS (ns), and pins over the slew and capacitance limits, under each set of parasitics"
foreach label $sources {
  lassign [dict get $figures $label] setup total slew_count load_count
  wire_say [format "%-12s setup %7.3f  TNS %9.3f  slew %4d  capacitance %4d" $label $setup $total $slew_count \
    $load_count]
}

# Compare the chosen nets
wire_say ""
wire_say "Chosen nets: routed and global-route length (um) by layer, capacitance (fF) and worst slew (ns)"
set rows {}
foreach name $chosen {
  if {![dict exists $measured $name]} {
    continue
  }
  lassign [dict get $measured $name] lengths vias over
  set line [format "%s driver %s%s" $name [wire_driver $name] [expr {$over ? ", over a memory" : ""}]]
  foreach tool {drt grt} {
    if {[dict exists $routes $name $tool]} {
      lassign [dict get $routes $name $tool] total via_count layers
      append line [format "\n    %s %8.1f um, %3d vias: %s" $tool $total $via_count $layers]
    }
  }
  append line "\n   "
  foreach label [concat [dict keys $extracted] $estimate_labels] {
    set table [expr {[dict exists $extracted $label] ? [dict get $extracted $label] : [dict get $estimates $label]}]
    if {[dict exists $table $name]} {
      append line [format " %s %.1f fF %.0f ohm;" $label [expr {1e3 * [lindex [dict get $table $name] 0]}] \
        [lindex [dict get $table $name] 1]]
    }
  }
  append line "\n    slew:"
  foreach label $sources {
    append line [format " %s %.3f;" $label [dict get $slews $label $name]]
  }
  lappend rows [list [dict get $slews $reference $name] $line]
}
foreach row [lsort -real -decreasing -index 0 $rows] {
  wire_say [lindex $row 1]
}

# Judge each estimate's slew on the chosen nets against the extraction
wire_say ""
wire_say "Worst slew of the chosen nets against $reference (estimate / extraction)"
foreach label [dict keys $settings] {
  set ratios {}
  foreach name $chosen {
    set base [dict get $slews $reference $name]
    if {$base > 0} {
      lappend ratios [expr {[dict get $slews $label $name] / $base}]
    }
  }
  set ratios [lsort -real $ratios]
  set count [llength $ratios]
  if {$count == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$ratios] / $count}]
  wire_say [format "%-12s %d nets, lowest %.2f, median %.2f, mean %.2f, highest %.2f" $label $count [lindex $ratios 0] \
    [lindex $ratios [expr {$count / 2}]] $mean [lindex $ratios end]]
}
close $summary
puts "Wire estimate: written to [file normalize $out]"
