# Netlist and routed delays for the scan shift simulation

# Read the corner's libraries and the final database
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEW_DATABASE)
set block [ord::get_db_block]
puts "Scan views: [$block getName] read from $::env(VIEW_DATABASE)"

# Name objects as sign-off's extraction does
# Under a kept module the tree builder escapes the slashes in its names, and sign-off's parasitics spell them plain.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
    incr renamed
  }
}
puts "Scan views: $renamed names with escaped slashes made plain"

# Read the extracted parasitics with the file's own divider
set spef $::env(VIEW_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Read the shift mode against the built tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Report drivers without parasitics
report_parasitic_annotation -report_unannotated

# Tie one pin low through a new tie cell
proc tie_low {iterm} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_fault_tie]
  set net [odb::dbNet_create $block scan_fault_low]
  [$tie findITerm L_LO] connect $net
  $iterm disconnect
  $iterm connect $net
}

# Follow a net forward through buffers and inverters, collecting the nets reached
proc fanout_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      set inputs 0
      set output "NULL"
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {[$iterm isInputSignal] && $inputs == 1 && $output ne "NULL" && [$inst findITerm SCD] eq "NULL"} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Find the first register that takes its scan input straight from another register
proc first_link {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} {
      continue
    }
    foreach pin [[$scan_data getNet] getITerms] {
      if {[$pin isOutputSignal] && [[$pin getInst] findITerm SCD] ne "NULL"} {
        return [list $inst [$pin getInst]]
      }
    }
  }
  error "Scan fault: no register takes its scan input from another register"
}

# Skip one register of a chain
# Each fault goes in after the parasitics are read, so that every SPEF line still finds its net.
if {$::env(VIEW_FAULT) eq "link"} {
  lassign [first_link] inst previous
  set skip [[$previous findITerm SCD] getNet]
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $skip
  puts "Scan fault: [$inst getName] skips [$previous getName]"
}

# Hold one register of a chain out of shift
# Its data input loses its driver with the logic that cannot reach a shift, so the register must catch an unknown value.
if {$::env(VIEW_FAULT) eq "enable"} {
  lassign [first_link] inst previous
  tie_low [$inst findITerm SCE]
  puts "Scan fault: [$inst getName] has its scan enable tied low"
}

# Clock one register of a chain late through its SDF
set late "NULL"
if {$::env(VIEW_FAULT) eq "race"} {
  lassign [first_link] late previous
  puts "Scan fault: [$late getName] is clocked 2 ns late, after [$previous getName] has changed"
}

# Remove the reset bypass after the partition's reset register
if {$::env(VIEW_FAULT) eq "bypass"} {
  set test_nets [fanout_nets [[$block findBTerm test_mode] getNet]]
  set register "NULL"
  foreach inst [$block getInsts] {
    if {[string match *reset_stage*stage* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
      set register $inst
    }
  }
  set tied 0
  foreach net [fanout_nets [[$register findITerm Q] getNet]] {
    foreach iterm [$net getITerms] {
      foreach pin [[$iterm getInst] getITerms] {
        if {!$tied && [$pin isInputSignal] && [lsearch -exact $test_nets [$pin getNet]] >= 0} {
          puts "Scan fault: [[$iterm getInst] getName] keeps [$register getName] in test mode"
          tie_low $pin
          set tied 1
        }
      }
    }
  }
  if {!$tied} {
    error "Scan fault: no reset bypass found after [$register getName]"
  }
}

# Give every instance a plain identifier
# Icarus 13 does not read escaped names in an SDF, so an instance named u_a.b[1] would not be found. The parasitics are
# already read, so the new names reach only the netlist and the SDF, and a map keeps the old names for diagnosis.
set taken [dict create]
foreach inst [$block getInsts] {
  dict set taken [$inst getName] 1
}
set map [open $::env(VIEW_MAP) w]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    continue
  }
  regsub -all {[^A-Za-z0-9_]} $name _ plain
  if {![regexp {^[A-Za-z_]} $plain]} {
    set plain i_$plain
  }
  set base $plain
  for {set i 1} {[dict exists $taken $plain]} {incr i} {
    set plain ${base}_$i
  }
  dict set taken $plain 1
  $inst rename $plain
  puts $map "$plain $name"
  incr renamed
}
close $map
puts "Scan views: $renamed instances renamed, map in $::env(VIEW_MAP)"

# Find the pins and cells that take part in a shift
# With scan_en high every register takes its scan input, so only the clock network and the scan paths can change
# what the chains hold. The rest of the logic keeps zero delay, since Icarus annotates each SDF line by a search of
# the whole scope and would spend hours on the full file.
proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}
proc has_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return 1
    }
  }
  return 0
}
proc pin_name {iterm} {
  return [[$iterm getInst] getName].[[$iterm getMTerm] getName]
}
set loads [dict create]
set cells [dict create]

# Follow each clock from its port to the register and macro pins
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
for {set i 0} {$i < [llength $nets]} {incr i} {
  foreach iterm [[lindex $nets $i] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![has_output $inst] || [dict exists $loads [pin_name $iterm]]} {
      continue
    }
    dict set loads [pin_name $iterm] 1
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict set cells [$inst getName] 1
    if {[is_register $inst]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend nets [$pin getNet]
      }
    }
  }
}
set clock_loads [dict size $loads]

# Follow each scan path back from its load to a register, a port or a block
set pending {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "SCD" || ([[$inst getMaster] isBlock] && [string match scan_in* $name])} {
      lappend pending $iterm
    }
  }
}

# Start each scan output at its driver
# Icarus cannot delay a wire into an output port, so the port is no load. The bench samples it half a period later.
proc scan_out_drivers {} {
  set drivers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        }
      }
    }
  }
  return $drivers
}
lappend pending {*}[scan_out_drivers]
for {set i 0} {$i < [llength $pending]} {incr i} {
  set iterm [lindex $pending $i]
  set inst [$iterm getInst]
  if {[$iterm isInputSignal]} {
    dict set loads [pin_name $iterm] 1
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend pending $driver
      }
    }
  } elseif {![[$inst getMaster] isBlock] && ![is_register $inst] && ![dict exists $cells [$inst getName]]} {
    dict set cells [$inst getName] 1
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend pending $pin
      }
    }
  }
}
puts "Scan views: $clock_loads clock pins, [expr {[dict size $loads] - $clock_loads}] scan path pins and\
  [dict size $cells] cells take part in a shift"

# Find the cells that can reach a shift at all
# With scan_en high a scan register does not read its data input, so a cell whose outputs reach only data inputs,
# memories and output ports other than scan_out cannot change what the chains hold. Everything else is kept: the
# backward cone, through any cell but a register or a partition, of every register input but a scan register's data
# input, of every input of the clock network and the scan paths, of every input of a partition and of each scan_out
# port. A data input then has no driver in the simulation, so a register that does not take its scan input during the
# shift catches an unknown value and the chain fails. The delays are written before the cells go, from the whole
# netlist, so each kept cell and wire keeps the delay that its full load gives.
proc is_partition {inst} {
  expr {[[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL"}
}
set keep [dict create]
set seeds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set scan_register [expr {[is_register $inst] && [$inst findITerm SCD] ne "NULL"}]
  if {![is_register $inst] && ![is_partition $inst] && ![dict exists $cells $name]} {
    continue
  }
  dict set keep $name 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && !($scan_register && [[$iterm getMTerm] getName] eq "D")} {
      lappend seeds $iterm
    }
  }
}
lappend seeds {*}[scan_out_drivers]
for {set i 0} {$i < [llength $seeds]} {incr i} {
  set iterm [lindex $seeds $i]
  set inst [$iterm getInst]
  if {[$iterm isInputSignal]} {
    if {[$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend seeds $driver
        }
      }
    }
  } elseif {![dict exists $keep [$inst getName]]} {
    dict set keep [$inst getName] 1
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend seeds $pin
      }
    }
  }
}
set left_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $keep [$inst getName]] && ![string match sg13g2_fill_* $master] &&
      ![string match sg13g2_decap_* $master]} {
    lappend left_out $inst
  }
}
foreach load [dict keys $loads] {
  if {![dict exists $keep [lindex [split $load .] 0]]} {
    dict unset loads $load
  }
}
puts "Scan views: [dict size $keep] instances can reach a shift, [llength $left_out] are left out of the netlist"

# Write the delays
set sdf $::env(VIEW_SDF)
write_sdf -divider . -digits 4 -no_timestamp $sdf.full

# Keep the shift's wires and cells
# Icarus ignores timing checks and conditional delays, and warns for each one, so they are dropped too. Sign-off
# judges hold, and a conditional arc without an unconditional twin in its cell is counted.
set input [open $sdf.full]
set output [open $sdf w]
set depth 0
set skip -1
set cell {}
set wires 0
set kept_wires 0
set kept_cells 0
set all_cells 0
set plain_arcs {}
set conditional_arcs {}
set uncovered 0
set written [dict create]
while {[gets $input line] >= 0} {
  set opened [regexp -all {\(} $line]
  set closed [regexp -all {\)} $line]
  if {$skip < 0 && [regexp {^\s*\((TIMINGCHECK|COND|CONDELSE)\M} $line -> kind]} {
    set skip $depth
  }
  if {[regexp {\(IOPATH (\S+) (\S+) } $line -> from to]} {
    if {$skip < 0} {
      lappend plain_arcs "$from $to"
    } elseif {$kind ne "TIMINGCHECK"} {
      lappend conditional_arcs "$from $to"
    }
  }
  if {$skip < 0} {
    if {[regexp {^\s*\(INTERCONNECT \S+ (\S+) } $line -> load]} {
      incr wires
      if {$late ne "NULL" && $load eq "[$late getName].CLK"} {
        regsub {\(INTERCONNECT (\S+) (\S+) .*} $line {(INTERCONNECT \1 \2 (2.000::2.000) (2.000::2.000))} line
      }
      if {[dict exists $loads [string map {\\ {}} $load]]} {
        lappend cell $line
        incr kept_wires
      }
    } elseif {[llength $cell] || ($depth == 1 && [string match " (CELL" $line])} {
      lappend cell $line
    } else {
      puts $output $line
    }
  }
  incr depth [expr {$opened - $closed}]
  if {$skip >= 0 && $depth <= $skip} {
    set skip -1
  }
  if {[llength $cell] && $depth == 1} {
    regexp {\(INSTANCE ?([^)]*)\)} [lindex $cell 2] -> instance
    set instance [string map {\\ {}} $instance]
    if {$instance eq "" || [dict exists $cells $instance]} {
      dict set written $instance 1
      puts $output [join $cell \n]
      incr kept_cells [expr {$instance ne ""}]
      foreach arc [lsort -unique $conditional_arcs] {
        if {$arc ni $plain_arcs} {
          puts "Scan views: $instance has only conditional delays from [join $arc { to }]"
          incr uncovered
        }
      }
    }
    incr all_cells [expr {$instance ne ""}]
    set cell {}
    set plain_arcs {}
    set conditional_arcs {}
  }
}
close $input
close $output
file delete $sdf.full
puts "Scan views: wrote $sdf with $kept_wires of $wires wires and $kept_cells of $all_cells cells"
puts "Scan views: $uncovered kept arcs have only conditional delays"

# Name the shift's cells that the SDF leaves out
foreach name [dict keys $cells] {
  if {![dict exists $written $name]} {
    set inst [$block findInst $name]
    puts "Scan views: no delays for $name ([[$inst getMaster] getName])"
  }
}

# Write the netlist without the cells that cannot reach a shift
# An ECO database holds cells marked don't-touch (ODB-0362 on destroy): the mark goes in this copy in memory only.
foreach inst $left_out {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
if {$::env(VIEW_NETLIST) ne ""} {
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(VIEW_NETLIST)
  puts "Scan views: wrote $::env(VIEW_NETLIST)"
}
