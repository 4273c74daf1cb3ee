# Idle against full-load power

# Read the layout, its views and its constraints
foreach name {POWER_DB POWER_SDC POWER_LIBS POWER_SCOPE POWER_FULL_VCD POWER_IDLE_VCD POWER_LIMIT_PCT} {
  if {![info exists ::env($name)]} {
    puts "idle-power: FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(POWER_DB)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "idle-power: parasitics from $::env(POWER_SPEF)"
} else {
  estimate_parasitics -placement
  puts "idle-power: parasitics estimated from placement, so the figures are estimates"
}
set block [ord::get_db_block]
puts "idle-power: [$block getName] from $::env(POWER_DB), scope $::env(POWER_SCOPE)"

# Give the tie cells' outputs no activity
# The dump leaves constant nets out, and OpenSTA would give a tie cell's output
# the default input activity instead.
set ties 0
foreach {pattern duty} {sg13g2_tiehi/L_HI 1.0 sg13g2_tielo/L_LO 0.0} {
  lassign [split $pattern /] cell port
  set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $cell"] -filter "lib_pin_name == $port"]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density 0.0 -duty $duty
    incr ties [llength $pins]
  }
}
puts "idle-power: $ties tie cell outputs have no activity"

# Find the pins of the gated clock branches
# Start at each clock gate's output and follow the tree's buffers and inverters.
proc gated_clock_pins {} {
  set queue [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*gcp*"] -filter "direction == output"]
  set gated {}
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    lappend gated $pin
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lappend gated $load
      set cell [get_cells -of_objects $load]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]] || [string match sg13g2_inv_* [get_property $cell ref_name]]} {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $gated
}
set gated_pins [gated_clock_pins]
set gated_names [dict create]
foreach pin $gated_pins {
  dict set gated_names [get_full_name $pin] 1
}
puts "idle-power: [dict size $gated_names] pins lie on gated clock branches"

# Sort the pins by where their activity comes from
# OpenSTA takes the activity of a pin on a clock net from the clock's period
# wherever its propagation has not reached the pin with the simulation's count.
# That is right on branches that always run, but a pin of a gated branch must
# take the simulation's count, or the branch would show as running while its
# gate is closed. Pins of macros are left out, since the figure leaves them out.
# Verilator drops the pins of nets that it finds constant (still) and of the
# inverters and buffers that it folds into their neighbours. A load pin or the
# output of such a cell then copies its driver's count exactly (copied), and
# only other pins are estimated.
proc activity_sources {gated_names} {
  set sources [dict create vcd 0 clock 0 still 0 copied 0 other 0]
  set gated_density 0.0
  set wrong {}
  set others {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal"} {
      continue
    }
    lassign [get_property $pin activity] density duty origin
    set name [get_full_name $pin]
    if {[dict exists $gated_names $name]} {
      set gated_density [expr {$gated_density + $density}]
      if {$origin eq "clock"} {
        lappend wrong $name
      }
    }
    if {$origin in {vcd clock}} {
      dict incr sources $origin
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
      continue
    } elseif {$density == 0.0} {
      dict incr sources still
    } elseif {$origin eq "propagated" && ([get_property $pin direction] eq "input" || [regexp {^sg13g2_(buf|inv)_} $cell])} {
      dict incr sources copied
    } else {
      dict incr sources other
      lappend others "$name ($origin)"
    }
  }
  return [list $sources $gated_density $wrong $others]
}

# Power of each instance, for the breakdown by class and unit (scripts/power_breakdown.py)
# Each line: instance, cell, whether it lies on the clock network (a buffer, inverter or gate between a clock's source
# and its sinks), and its internal, switching, leakage and total power in mW. A net's switching power counts at its
# driver, so a clock net's wire and its sinks' pin capacitance count at its tree buffer or gate.
proc clock_network_cells {} {
  # Start at each clock's source, a port or a pin, and follow buffers, inverters and clock gates
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set port [[ord::get_db_block] findBTerm $name]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend queue [get_nets [[$port getNet] getName]]
      } else {
        lappend queue [get_nets -quiet -of_objects [get_pins $name]]
      }
    }
  }
  set seen [dict create]
  set cells [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {![llength $net] || $net eq "NULL"} {
      continue
    }
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      # A port on the net has no cell
      if {[catch {get_property [get_cells -of_objects $load] ref_name} ref]} {
        continue
      }
      set cell [get_cells -of_objects $load]
      if {[regexp {^sg13g2_(buf|inv|.*gcp)_} $ref]} {
        dict set cells [get_full_name $cell] 1
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue [get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  if {![dict size $cells]} {
    puts "idle-power: FAIL: no cell found on the clock network"
    exit 1
  }
  return $cells
}

proc write_instance_power {file} {
  if {![info exists ::clock_cells]} {
    set ::clock_cells [clock_network_cells]
  }
  file mkdir [file dirname $file]
  set out [open $file w]
  puts $out "instance\tcell\tclock_network\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
  set count 0
  foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
    if {![string is double -strict $total]} {
      puts "idle-power: FAIL: no power for instance $name"
      exit 1
    }
    puts $out [format "%s\t%s\t%d\t%.6g\t%.6g\t%.6g\t%.6g" $name [get_property $cell ref_name] \
      [dict exists $::clock_cells $name] [expr {1000.0 * $internal}] [expr {1000.0 * $switching}] \
      [expr {1000.0 * $leakage}] [expr {1000.0 * $total}]]
    incr count
  }
  close $out
  puts "idle-power: power of $count instances written to $file"
}

# Power of one window, standard cells only
set results [dict create]
foreach window {full idle} {
  set vcd $::env(POWER_[string toupper $window]_VCD)
  puts "idle-power: reading the $window window from $vcd"
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  lassign [activity_sources $gated_names] sources gated_density wrong others
  set pins 0
  dict for {origin count} $sources {
    incr pins $count
  }
  set known [expr {[dict get $sources vcd] + [dict get $sources still] + [dict get $sources copied]}]
  puts [format "idle-power: %s window, %d cell pins: %d from the simulation, %d still, %d copied, %d at the clock's period, %d estimated" \
    $window $pins [dict get $sources vcd] [dict get $sources still] [dict get $sources copied] [dict get $sources clock] [dict get $sources other]]
  puts [format "idle-power: %s window, gated clock pins toggle %.2f times per ns in all" $window [expr {$gated_density * 1e-9}]]
  if {$known < 0.95 * $pins} {
    puts "idle-power: FAIL: the simulation gives the activity of under 95% of the pins, such as [lrange $others 0 2]"
    exit 1
  }
  if {[llength $wrong]} {
    puts "idle-power: FAIL: [llength $wrong] pins of gated clock branches take the clock's period instead of the simulation's count, such as [lindex $wrong 0]"
    exit 1
  }

  # Sum the groups
  set groups [sta::design_power [sta::cmd_scene]]
  if {[llength $groups] != 24} {
    puts "idle-power: FAIL: the power report has [llength $groups] figures, not 24"
    exit 1
  }
  foreach {name index} {total 3 sequential 7 combinational 11 clock 15 macro 19 pad 23} {
    set value [lindex $groups $index]
    if {![string is double -strict $value]} {
      puts "idle-power: FAIL: the $name power of the $window window is $value"
      exit 1
    }
    dict set results $window $name [expr {1000.0 * $value}]
  }
  set cells [expr {[dict get $results $window total] - [dict get $results $window macro] - [dict get $results $window pad]}]
  dict set results $window cells $cells
  if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
    write_instance_power $::env(POWER_INSTANCES)/$window.tsv
  }
  puts [format "idle-power: %s window, standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW left out" \
    $window $cells [dict get $results $window sequential] [dict get $results $window combinational] \
    [dict get $results $window clock] [dict get $results $window macro]]
}

# Compare the windows
set full [dict get $results full cells]
set idle [dict get $results idle cells]
if {$full <= 0.0} {
  puts "idle-power: FAIL: the full-load power is $full mW"
  exit 1
}
set ratio [expr {100.0 * $idle / $full}]
set verdict [expr {$ratio <= $::env(POWER_LIMIT_PCT) ? "PASS" : "FAIL"}]
puts [format "%-5s idle standard-cell power of %s: %.3f mW, %.1f%% of the full load's %.3f mW, limit %s%%" \
  $verdict [$block getName] $idle $ratio $full $::env(POWER_LIMIT_PCT)]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
