# Scan flip-flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Sum the standard cell area
proc scan_cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}
set area_before [scan_cell_area $block]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "Scan: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Collect the flip-flops by master
# Every register of the library has a scan twin of the same name with an s in front (dfrbpq_1 and sdfrbpq_1), which
# adds SCD and SCE and keeps every other pin.
set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SCD] ne "NULL"} {
    continue
  }
  dict lappend flops [$master getName] $inst
}

# Find each master's twin
set twins [dict create]
dict for {name insts} $flops {
  set twin [$db findMaster [regsub {^sg13g2_d} $name sg13g2_sd]]
  if {$twin eq "NULL" || $twin eq [$db findMaster $name]} {
    error "Scan: $name ([llength $insts] instances) has no scan twin"
  }
  foreach mterm [[$db findMaster $name] getMTerms] {
    if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
      error "Scan: [$twin getName] lacks pin [$mterm getName] of $name"
    }
  }
  dict set twins $name $twin
}

# Replace each flip-flop under its own name
# odb refuses swapMaster between masters with different pins, so the old instance is removed and the twin made in its
# place, in the same module and group, with every net moved across. SCD stays open until the chains are stitched.
set swapped 0
dict for {name insts} $flops {
  set twin [dict get $twins $name]
  foreach inst $insts {
    set inst_name [$inst getName]
    set module [$inst getModule]
    set group [$inst getGroup]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name 0 $module]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    if {$status ne "NONE"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "Scan: [llength $insts] $name replaced by [$twin getName]"
}

# Report the cost
set area_after [scan_cell_area $block]
puts [format "Scan: %d flip-flops replaced, cell area %.0f um2 before and %.0f um2 after (+%.1f%%)" \
  $swapped $area_before $area_after [expr {100.0 * ($area_after / $area_before - 1.0)}]]

# Hold the inferred clock gates open in test mode
# Synthesis ties the scan enable of a gate that it infers from a register enable low, and shift needs the gate open.
set test_mode_port [$block findBTerm test_mode]
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  if {$net ne "NULL" && $driver ne "sg13g2_tielo"} {
    continue
  }
  if {$test_mode_port eq "NULL" || [$test_mode_port getNet] eq "NULL"} {
    error "Scan: [$inst getName] has its scan enable tied low and the design has no test_mode net"
  }
  $enable disconnect
  $enable connect [$test_mode_port getNet]
  incr opened

  # Remove the tie cell that drives nothing now
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "Scan: $opened inferred clock gates opened by test_mode"
