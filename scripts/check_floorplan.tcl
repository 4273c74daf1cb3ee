# Floorplan check

# Read the placed database of one level
set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
puts "Floorplan check of $level in [file tail $::env(CHECK_DB)]"

# Print one result and count a miss
proc check {name ok detail} {
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::unit}]
}

# Sort the cells from the memories and blocks
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]
puts [format "Area: %d cells of %.0f um2, %d macros of %.0f um2" [llength $cells] $cell_area [llength $macros] $macro_area]

# Utilization
if {$level eq "roi_quad"} {
  # Leave room below the final target for the tree and the repairs, which added 32% to the placed cell area
  set low [expr {$::env(QUAD_UTILIZATION) - 10.0}]
  check utilization [expr {$utilization >= $low && $utilization <= $::env(QUAD_UTILIZATION)}] \
    [format "%.1f%% of the core, %.0f%% to the final target of %s%%" $utilization $low $::env(QUAD_UTILIZATION)]
} else {
  set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  check utilization [expr {$free_utilization < 60.0}] \
    [format "cells fill %.1f%% of the core outside the partitions, below 60%%" $free_utilization]
}

# Legal macros
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  check "macro [$inst getName]" [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    [format "%s at (%.2f, %.2f), %s" [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [$inst getPlacementStatus]]
}

# Keep-outs: no cell within the keep-out of a memory or inside a blockage
set keepout [expr {round(4.0 * $unit) - 1}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set area [$macro getBBox]
    if {[$box xMax] > [$area xMin] - $keepout && [$box xMin] < [$area xMax] + $keepout && [$box yMax] > [$area yMin] - $keepout && [$box yMin] < [$area yMax] + $keepout} {
      incr intruders
    }
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      incr intruders
    }
  }
}
check keep-outs [expr {$intruders == 0}] "$intruders cells within 4 um of a macro or inside a blockage"

# Pins by edge
proc pin_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
proc pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
if {$level eq "roi_quad"} {
  set sides {{pix_*} north {*} south}
} else {
  set sides {{pix_*} north {dec_* dl_* core_rst_n} west {*} south}
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  foreach {patterns side} $sides {
    set found 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found 1
      }
    }
    if {$found} {
      break
    }
  }
  if {![llength [$bterm getBPins]] || [pin_edge $bterm] ne $side} {
    lappend misplaced $name
  }
}
check "pin sides" [expr {![llength $misplaced]}] "[llength $misplaced] of $signal_pins pins off their edge [lrange $misplaced 0 4]"

# Clock pin at the middle of the south edge
set clock_x [pin_x core_clk]
set middle [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
check "clock pin" [expr {abs($clock_x - $middle) < 5.0}] [format "core_clk at x = %.2f um, core middle %.2f um" $clock_x $middle]

# Pixel pins straight above the partitions' pixel pins
if {$level eq "roi_top"} {
  set offsets 0
  set pairs 0
  foreach inst $macros {
    if {![regexp {u_quad(\d+)$} [$inst getName] -> index]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^pix_data\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
        set box [$iterm getBBox]
        set quad_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        incr pairs
        if {abs([pin_x "pix_q${index}_data\[$bit\]"] - $quad_x) > 0.01} {
          incr offsets
        }
      }
    }
  }
  check "pixel pins" [expr {$pairs == 512 && $offsets == 0}] "$offsets of $pairs pixel pins off their partition pin"
}

# Memory column: order, orientation and west edge
if {$level eq "roi_quad"} {
  set column {}
  foreach inst $macros {
    lappend column [list [[$inst getBBox] yMax] $inst]
  }
  set expected {{u_bank\D*0} R0 {u_bank\D*1} MX {u_bank\D*2} R0 {u_bank\D*3} MX u_ped_mem R0}
  set i 0
  foreach entry [lsort -integer -decreasing -index 0 $column] {
    set inst [lindex $entry 1]
    lassign [lrange $expected [expr {2 * $i}] [expr {2 * $i + 1}]] pattern orient
    set flush [expr {[[$inst getBBox] xMin] == [$core xMin]}]
    check "memory [expr {$i + 1}] from north" \
      [expr {[regexp $pattern [$inst getName]] && [$inst getOrient] eq $orient && $flush}] \
      "[$inst getName] [$inst getOrient], expected $pattern $orient against the west edge"
    incr i
  }
  check "memory count" [expr {$i == 5}] "$i memories, expected 5"
} else {
  # Hold channels and margins to at most 30 um and within one track of it
  set spacing_high 30.0
  set spacing_low [expr {$spacing_high - 0.48}]
  set row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "roi_quad"} {
      lappend row [list [[$inst getBBox] xMin] $inst]
    }
  }
  set previous ""
  set i 0
  foreach entry [lsort -integer -index 0 $row] {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set gap [expr {$previous eq "" ? [microns [expr {[$box xMin] - [$die xMin]}]] : [microns [expr {[$box xMin] - [$previous xMax]}]]}]
    set north [microns [expr {[$die yMax] - [$box yMax]}]]
    set spaced [expr {$gap > $spacing_low && $gap <= $spacing_high && $north > $spacing_low && $north <= $spacing_high}]
    check "partition $i" [expr {[string match "*u_quad$i" [$inst getName]] && [$inst getOrient] eq "R0" && $spaced}] \
      [format "%s %s, %.2f um from its west neighbour, %.2f um from the north edge, %.2f to %.2f um expected" \
        [$inst getName] [$inst getOrient] $gap $north $spacing_low $spacing_high]
    set previous $box
    incr i
  }
  if {$previous ne ""} {
    set east [microns [expr {[$die xMax] - [$previous xMax]}]]
    check "east margin" [expr {$east > $spacing_low && $east <= $spacing_high}] \
      [format "%.2f um from the east edge, %.2f to %.2f um expected" $east $spacing_low $spacing_high]
  }
  check "partition count" [expr {$i == 4}] "$i partitions, expected 4"
}

# Routing layers of the flow and of the pins
set top_layer [expr {$level eq "roi_quad" ? "Metal5" : "TopMetal1"}]
check "routing layers" [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected Metal2 to $top_layer"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
check "pin layers" [expr {$high_pins == 0}] "$high_pins signal pin shapes above $top_layer"

# Supply pins on the top supply layer
set supply_layer [expr {$level eq "roi_quad" ? "TopMetal1" : "TopMetal2"}]
set supply_layers {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
check "supply pins" [expr {[lsort -unique $supply_layers] eq $supply_layer}] "on [lsort -unique $supply_layers], expected $supply_layer"

# Scan chains
# Follow each chain from its scan_in port through buffers and scan inputs to its scan_out port. Every scan flip-flop
# must lie on exactly one chain, and each level has its own chain ports.
set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chain_ports [dict create roi_quad {0 1 2 3} roi_top {16 17 18 19}]
if {$scan_flops == 0} {
  check "scan chains" 0 "no scan flip-flop in the design"
} else {
  set visited [dict create]
  set chain_report {}
  set chain_faults 0
  foreach index [dict get $chain_ports $level] {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
      puts "      chain $index: no connected scan ports"
      incr chain_faults
      continue
    }
    set net [$input getNet]
    set length 0
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
      # Search the net and the buffer trees behind it for the next scan input or the chain's port
      set found {}
      set queue [list $net]
      set seen [dict create]
      while {[llength $queue] && !$ended} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$current getName]]} {
          continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
          if {[$bterm getName] eq "scan_out\[$index\]"} {
            set ended 1
          }
        }
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          set master [[$inst getMaster] getName]
          if {$pin eq "SCD"} {
            lappend found $inst
          } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv)_} $master]} {
            set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            if {[$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
      if {$ended} {
        break
      }
      if {[llength $found] != 1} {
        puts "      chain $index: [llength $found] scan inputs follow register $length"
        incr chain_faults
        break
      }
      set inst [lindex $found 0]
      if {[dict exists $visited [$inst getName]]} {
        puts "      chain $index: [$inst getName] is reached twice"
        incr chain_faults
        break
      }
      dict set visited [$inst getName] $index
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} {
      puts "      chain $index: stops after $length registers without reaching scan_out\[$index\]"
      incr chain_faults
    }
    lappend chain_report "$index:$length"
  }
  set unchained [expr {$scan_flops - [dict size $visited]}]
  check "scan chains" [expr {$chain_faults == 0 && $unchained == 0}] \
    "registers by chain [join $chain_report {, }], $unchained of $scan_flops scan flip-flops on no chain"
}

# Verdict
if {$failures} {
  puts "Floorplan check of $level: $failures failed"
  exit 1
}
puts "Floorplan check of $level: all passed"
