# Buffer every net that still comes near a slew or capacitance limit on the extracted wires

# After global_route -start_incremental the resizer estimates the nets that it repairs from wire load models
# (EST-0027), so it left a 460 um net behind a single-drive AOI gate at 2.72 ns against 2.51 ns, and the pedestal
# memory's clock pin, which hangs on its clock gate's output beside two tree buffers, at 0.76 ns against 0.60 ns.
# Nets that it did not change keep their extracted parasitics, and a buffer beside the driver then takes the whole
# load. ECO_LIMIT_FRACTION is the share of a limit from which a net is buffered.

# Return the nets whose pins reach the given share of their slew or capacitance limit, each with its worst pin
proc eco_limit_nets {fraction} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 500 -no_line_splits
  set text [sta::redirect_string_end]
  set nets [dict create]
  set rows 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line in {{max slew} {max capacitance}} || [string match Pin* $line] || [string match --* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((MET|VIOLATED)\)$} $line -> name limit value]} {
      error "Limits: unparsed line of the limit report: $line"
    }
    incr rows
    if {$value < $fraction * $limit} {
      continue
    }
    # Brackets of an escaped instance name need escapes in the pattern, a macro's bus bits and ports stay plain
    set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
    if {$pin eq ""} {
      set pin [get_pins -quiet $name]
    }
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      error "Limits: pin $name of the limit report not found"
    }
    if {$net ne "" && ![dict exists $nets [get_full_name $net]]} {
      dict set nets [get_full_name $net] [list $net $name $limit $value]
    }
  }
  if {$rows == 0} {
    error "Limits: the limit report has no rows"
  }
  return $nets
}

proc eco_buffer_limits {fraction} {
  set block [ord::get_db_block]
  set count 0
  dict for {name found} [eco_limit_nets $fraction] {
    lassign $found net pin limit value
    set db_net [sta::sta_to_db_net $net]
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    # An input port's net takes its buffer at the port's pin
    set port ""
    foreach bterm [$db_net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port $bterm
      }
    }
    # A memory's output takes its buffer at the memory's pin, so that the pin drives only the buffer
    if {$port ne ""} {
      lassign [$port getFirstPinLocation] - x y
    } elseif {$driver eq ""} {
      puts "Limits: $pin at $value against $limit has no driver to buffer"
      continue
    } else {
      lassign [$driver getAvgXY] - x y
    }
    set clock [expr {[$db_net getSigType] eq "CLOCK"}]
    set clock_cell [expr {[info exists ::env(CLOCK_SPLIT_CELL)] ? $::env(CLOCK_SPLIT_CELL) : "sg13g2_buf_16"}]
    set cell [expr {$clock ? $clock_cell : "sg13g2_buf_4"}]
    set buffer [sta::sta_to_db_inst [insert_buffer -net $net -buffer_cell $cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name limit_buffer -net_name limit_net]]
    # A clock keeps its type on both nets
    if {$clock} {
      [[$buffer findITerm A] getNet] setSigType CLOCK
      [[$buffer findITerm X] getNet] setSigType CLOCK
    }
    set source [expr {$port ne "" ? [$port getName] : [[$driver getInst] getName]}]
    puts "Limits: $pin at $value against $limit, [$buffer getName] ($cell) after $source"
    incr count
  }
  return $count
}

puts "Repair: [eco_buffer_limits $::env(ECO_LIMIT_FRACTION)] nets near a slew or capacitance limit buffered"
