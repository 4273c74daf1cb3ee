# Scan chain stitching

set block [ord::get_db_block]

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  set visited 0
  while {$net ne "NULL" && $visited < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set driver [$pin getInst]
      set next [$driver findITerm CLK]
      if {$next eq "NULL"} {
        set inputs {}
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend inputs $input
          }
        }
        if {[llength $inputs] == 1} {
          set next [lindex $inputs 0]
        } else {
          error "Scan: clock of [[$iterm getInst] getName] passes through [$driver getName], which is no buffer or clock gate"
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
    incr visited
  }
  error "Scan: clock of [[$iterm getInst] getName] reaches no clock port"
}

# Order cells out along one half of their box and back along the other
# The halves split the short side, and each goes along the long side in bands of BAND microns, in alternating
# directions across the band. Both ends of the chain then lie at the same end of the box.
proc scan_order {insts band} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >=
    [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set band [expr {round($band * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts x $xs y $ys {
    if {$tall} {
      lappend keyed [list $inst $y $x]
    } else {
      lappend keyed [list $inst $x $y]
    }
  }
  set keyed [lsort -integer -index 2 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {1 -1} {
    set bands [dict create]
    foreach entry $part {
      dict lappend bands [expr {[lindex $entry 1] / $band}] $entry
    }
    set indices [lsort -integer [dict keys $bands]]
    if {$direction < 0} {
      set indices [lreverse $indices]
    }
    set across 0
    foreach index $indices {
      set entries [lsort -integer -index 2 [dict get $bands $index]]
      if {$across % 2} {
        set entries [lreverse $entries]
      }
      foreach entry $entries {
        lappend order [lindex $entry 0]
      }
      incr across
    }
  }
  return $order
}

# Collect the scan flip-flops by clock domain
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  dict lappend domains [scan_clock_port [$inst findITerm CLK]] $inst
  incr flop_count
}
dict for {clock insts} $domains {
  puts "Scan: [llength $insts] scan flip-flops on $clock"
}

# Read the chain plan
# Each entry names a clock port and the scan port indices of its chains, such as core_clk:0,1,2,3.
set plan [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock indices
  dict set plan $clock [split $indices ,]
}
dict for {clock insts} $domains {
  if {![dict exists $plan $clock]} {
    error "Scan: [llength $insts] scan flip-flops on $clock belong to no chain"
  }
}

# Split each domain into strips of equal count from west to east
set chains {}
dict for {clock indices} $plan {
  if {![dict exists $domains $clock]} {
    error "Scan: no scan flip-flop on $clock for chains $indices"
  }
  set insts [dict get $domains $clock]
  set keyed {}
  foreach inst $insts {
    lappend keyed [list $inst [lindex [$inst getLocation] 0]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set count [llength $indices]
  set start 0
  foreach index $indices position [lsearch -all $indices *] {
    set end [expr {(($position + 1) * [llength $keyed]) / $count}]
    set strip {}
    foreach entry [lrange $keyed $start [expr {$end - 1}]] {
      lappend strip [lindex $entry 0]
    }
    lappend chains [list $index $clock [scan_order $strip 15.0]]
    set start $end
  }
}

# Keep synchronizer first stages off the chain ends
# A first stage that drove scan_out would feed a port as well as its second stage, which the crossing check rejects.
# The nearest other register from the end takes its place.
foreach position [lsearch -all $chains *] {
  lassign [lindex $chains $position] index clock order
  set last [expr {[llength $order] - 1}]
  set candidate $last
  while {$candidate >= 0 && [string match *first_stage* [[lindex $order $candidate] getName]]} {
    incr candidate -1
  }
  if {$candidate < 0} {
    error "Scan: chain $index holds only synchronizer first stages"
  }
  if {$candidate != $last} {
    set inst [lindex $order $candidate]
    set order [lreplace $order $candidate $candidate]
    lappend order $inst
    lset chains $position [list $index $clock $order]
    puts "Scan: chain $index ends on [$inst getName] instead of a synchronizer first stage"
  }
}

# Find the net that a register's Q drives, making one where Q is open
proc scan_output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Cut a scan output from its tie cell
# The RTL drives scan_out with 0. The tie cell and its net go once nothing else uses them.
proc scan_free_output {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach mterm [[$driver getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          error "Scan: [$port getName] is driven by [$driver getName], not by a tie cell"
        }
      }
      lappend drivers $driver
    }
  }
  $port disconnect
  if {![llength [$net getBTerms]] && [llength [$net getITerms]] == [llength $drivers]} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# Link each chain from scan_in through its registers to scan_out
set assigned 0
set report {}
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock order
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "Scan: chain $index has no scan_in or scan_out port"
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  set span 0
  set previous ""
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      error "Scan: [$inst getName] is already on a chain"
    }
    $scan_data connect $net
    set net [scan_output_net $inst]
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      incr span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
    incr assigned
  }
  scan_free_output $output
  $output connect $net
  set first [[lindex $order 0] getName]
  set last [[lindex $order end] getName]
  puts [format "Scan: chain %d on %s, %d registers from %s to %s, %.0f um between registers" $index $clock \
    [llength $order] $first $last [ord::dbu_to_microns $span]]
  lappend report [list $index $clock [llength $order] $first $last]
}

# Fail on a scan flip-flop left off every chain
if {$assigned != $flop_count} {
  error "Scan: [expr {$flop_count - $assigned}] scan flip-flops are on no chain"
}
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
    error "Scan: [$inst getName] is on no chain"
  }
}

# Write the chain list beside the results
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach entry $report {
  puts $chain_file [join $entry " "]
}
close $chain_file
puts "Scan: $assigned registers on [llength $report] chains, written to $::env(RESULTS_DIR)/scan_chains.txt"
