# Repair on the routed database

# Load the routed and filled stage with the clocked constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# Read the routed wires of the stage, scaled for each corner as sign-off scales them
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(ECO_SOURCE)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# Record every cell and every signal net's pins before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair with the fillers out of the way
remove_fillers

# Swap every banned cell for its drive-2 twin, which has the same pins
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[lsearch -exact $::env(ECO_BANNED_CELLS) $name] >= 0} {
    set twin [regsub {_1$} $name _2]
    if {[string match sg13g2_dlygate* $name]} {
      set twin sg13g2_buf_2
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr swapped
  }
}
puts "Repair: $swapped banned cells swapped"

# Give the clock buffers whose pins slew over the limit on the extracted wires a larger drive
source $::env(FLOW_DIR)/common/clock_slew.tcl
puts "Repair: [llength [clock_slew_misses $::env(ECO_CLOCK_SLEW)]] clock pins over $::env(ECO_CLOCK_SLEW) ns,\
  [upsize_clock_drivers $::env(ECO_CLOCK_SLEW)] clock drivers upsized"

# Reconnect every clone that the tree builder left with an open input
source $::env(FLOW_DIR)/common/clock_clones.tcl
puts "Repair: [reconnect_open_clones] open clone inputs reconnected"

# Open the global route to changes first, so that it routes every net that the steps below add
global_route -start_incremental

# Find a free name for a new cell and its net, since an earlier round may have used the first ones
proc eco_free_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst "${prefix}_buffer_$index"] != "NULL" || [$block findNet "${prefix}_net_$index"] != "NULL"} {
    incr index
  }
  return $index
}

# Place a new cell beside a point and legalize it later
proc eco_add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffer every output port that shares its net with logic
# Sign-off wants a buffer between each switching port and the logic, and the scan chains end on a register's own
# output net, which may also feed its functional logic.
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] != "OUTPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [string match sg13g2_buf_* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    continue
  }
  lassign [$port getFirstPinLocation] found x y
  set index [eco_free_name port]
  set buffer [eco_add_cell sg13g2_buf_4 "port_buffer_$index" $x $y]
  set branch [odb::dbNet_create $block "port_net_$index"]
  $port disconnect
  $port connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  incr port_buffers
}
puts "Repair: $port_buffers output ports buffered"
source $::env(FLOW_DIR)/common/port_names.tcl
puts "Repair: [rename_port_named_nets] nets renamed off their former ports' names"

# Give every register far from its clock driver a clock buffer of its own
# Only register clock pins count, so that the trunk's buffers, which stand 400 um apart, keep their places.
# The tree builder put one register of the north edge on a leaf of the south edge, 1,500 um away, and its clock pin
# slewed 244 ps at the typical corner.
set clock_buffers 0
set reach [ord::microns_to_dbu 300]
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver == ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] != "CLK" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] findMTerm GCLK] != "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      continue
    }
    set index [eco_free_name clock]
    set buffer [eco_add_cell sg13g2_buf_8 "clock_buffer_$index" $x $y]
    set branch [odb::dbNet_create $block "clock_net_$index"]
    $branch setSigType CLOCK
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr clock_buffers
  }
}
puts "Repair: $clock_buffers far clock sinks buffered"

# Split every clock net with more than eight sinks
# Liberty's fanout limit holds on clock nets, which repair_design leaves alone, and the tree builder hung 16 leaves
# on one buffer of the top's tree.
set ::clock_split_clones 1
source $::env(FLOW_DIR)/common/clock_fanout.tcl
global_connect

# Split every net that its antenna diodes take over the fanout limit
# Liberty's fanout limit counts the diodes that each route's antenna repair adds. The resizer moved every load of such
# a net behind one buffer beside the driver, the next route hung a diode on that buffer's long net, and three rounds
# chained three buffers into the link reset of run T13 (0.5 ns each). Removing the diodes here crashed the antenna
# repair after the route (trial T14).
source $::env(FLOW_DIR)/common/diode_fanout.tcl
puts "Repair: [split_diode_fanout sg13g2_antennanp sg13g2_buf_4 8] nets over the fanout limit by their diodes split"
global_connect

# Repair slew, capacitance, setup and hold on the routed wires
# The functional constraints hold test_mode low, and the resizer leaves a constant net alone, so the test enables of
# the top's clock gates slewed 4.7 ns. The repair of slew and capacitance sees test_mode free.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]

# Buffer every net that still comes near a slew or capacitance limit on the extracted wires
source $::env(FLOW_DIR)/common/eco_limits.tcl
# Repair setup with scan_en held low, as sign-off's func mode holds it, since the flow times it in func only for the
# hold repair of the shift paths
set_case_analysis 0 [get_ports scan_en]
# Move clock gates down the delay chains behind them first, where the level balances its gated branches so
if {[info exists ::env(CLOCK_DELAY_CELL)]} {
  source $::env(FLOW_DIR)/common/eco_gates.tcl
  puts "Repair: [eco_move_gates $::env(ECO_SETUP_TARGET) $::env(ECO_SETUP_MARGIN) $::env(CLOCK_BALANCE_STEP)] clock\
    gates moved down their delay chains"
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_DIR)/common/port_hold.tcl
puts "Repair: [port_hold_uncertainty] clock pins of input port registers take the port hold uncertainty"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Find every cell that is new, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] != [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  }
}
puts "Repair: [llength $changed] cells added, resized or moved"

# Finish the global route of the changed nets
global_route -end_incremental
global_connect

# Route again only the nets whose pins changed or moved
# Every other net keeps its wires. A route of every net from its guide put unchanged nets on other tracks, and in the
# top's first round of run T10 the slot manager's gate enables lost up to 0.47 ns on nets with their old pins and
# length, through up to 28 fF more coupled capacitance. The incremental global route has already removed the wires of
# the nets that it routed again, and this also takes the cells swapped before it opened.
set changed_cells [dict create]
foreach inst $changed {
  dict set changed_cells [$inst getName] 1
}
# A stage that the router left with markers is routed again whole, as every round was up to release 1.0
# The routing stage of run P13 left three Metal5 shorts of samples\[107\] with a VSS strap. A route of that net alone,
# with every other wire kept, left the short in place (trial run P14), and a route of every net cleared it (P13's
# first round). Any other stage keeps the wires of every net whose pins are unchanged.
source $::env(FLOW_DIR)/common/route_markers.tcl
set markers [lindex [drc_markers [stage_drc_report $::env(ECO_SOURCE)]] 0]
set whole_route [expr {$markers > 0}]
puts "Repair: $markers markers of the last route, [expr {$whole_route ? {every net routed again} : {unchanged nets kept}}]"
set kept 0
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {$whole_route || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  } else {
    incr kept
  }
}
puts "Repair: wires of $kept nets kept, of $removed more nets removed"

# A whole route repairs antennas on the global routes first, as release 1.0's rounds did
# A repair after detailed routing sends the router through the whole block again, which took over 20 minutes here.
# The incremental global route after a diode can stop on congestion that the global route before it did not show
# (GRT-0232 after one diode in the partition's third round of run P10), so the repair keeps its guides regardless and
# the detailed route below settles the wires.
if {$whole_route} {
  repair_antennas -iterations 3 -allow_congestion
}

# Route, check antennas and fill as the routing stage does
# The router finds about 2,400 spacing markers at clock buffer pins in any routed database that it reads again, and its
# fourth pass clears them by routing about 200 unchanged nets again. With wires kept, antennas are repaired after the
# route, as the routing stage repairs them, since the repair would take the kept wires for the routing.
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_TARGET)_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Save the database before any extraction, which would drop the router's patches
# It takes its name only once whole, since the repair rounds keep a round's database that is newer than its source.
write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb.part
file rename -force $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb.part $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
