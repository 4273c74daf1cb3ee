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

# Record every cell before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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
source $::env(FLOW_DIR)/common/clock_fanout.tcl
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

# Route every signal net again from its guide
# Routing only the nets of the changed cells left the router in its repair passes for over an hour, since the new
# wires met a finished layout everywhere. A fresh route of the whole block takes about seven minutes. The wires go
# after the incremental global route, which would otherwise route every net again and stop on congestion.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Repair: wires of $destroyed nets removed"

# Repair antennas on the global routes first
# A repair after detailed routing sends the router through the whole block again, which took over 20 minutes here.
# The incremental global route after a diode can stop on congestion that the global route before it did not show
# (GRT-0232 after one diode in the partition's third round of run P10), so the repair keeps its guides regardless and
# the detailed route below settles the wires.
repair_antennas -iterations 3 -allow_congestion

# Route, check antennas and fill as the routing stage does
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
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
