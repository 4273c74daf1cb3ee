# Banned cells and macro outputs on the frozen database

# Load the frozen database with its wires extracted on the updated kit
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(ECO_SOURCE)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# A marker report of an earlier preparation would stand for this one's, which may route nothing
file delete -force $::env(REPORTS_DIR)/5_prepare_drc.rpt

# Record every cell before the changes
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Swap every banned cell for an allowed cell of the same function
# A drive-1 gate takes its drive-2 twin, which has the same pins, and a delay gate takes sg13g2_buf_2.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[lsearch -exact $::env(ECO_BANNED_CELLS) $name] < 0} {
    continue
  }
  set twin [regsub {_1$} $name _2]
  if {[string match sg13g2_dlygate* $name]} {
    set twin sg13g2_buf_2
  }
  puts "Prepare: [$inst getName] $name swapped for $twin"
  $inst swapMaster [[ord::get_db] findMaster $twin]
  incr swapped
}
puts "Prepare: $swapped banned cells swapped"

# Find the macro outputs that reach ECO_LIMIT_FRACTION of their load limit
# A macro's output can be neither resized nor buffered by the repair rounds, which buffer only nets that a cell
# drives. On the updated kit the pedestal memory's A_DOUT[12] went over its 64 fF limit, and four more of its outputs
# came within 5% of it.
sta::redirect_string_begin
report_check_types -max_capacitance -max_count 2000 -no_line_splits
set text [sta::redirect_string_end]
set outputs {}
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((MET|VIOLATED)\)\s*$} $line -> name limit value]} {
    continue
  }
  if {$value < $::env(ECO_LIMIT_FRACTION) * $limit} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} {
    continue
  }
  lappend outputs [list $iterm $name $limit $value]
}

# Put a buffer beside each such output, so that the macro drives only the short wire to it
global_route -start_incremental
set buffers {}
foreach found $outputs {
  lassign $found iterm name limit value
  lassign [$iterm getAvgXY] - x y
  set buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets -of_objects [get_pins $name]] -buffer_cell sg13g2_buf_4 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name macro_buffer -net_name macro_net]]
  puts "Prepare: $name at $value against $limit, [$buffer getName] (sg13g2_buf_4) beside it"
  lappend buffers $buffer
}
set buffered [llength $buffers]
puts "Prepare: $buffered macro outputs buffered"

# Keep the repair rounds from taking the buffers out again
# Supplies are connected first, since global_connect skips a cell that is marked do not touch.
global_connect
foreach buffer $buffers {
  $buffer setDoNotTouch true
}

# Keep the frozen database when nothing changed
# The copy takes the time of its writing, since a copy that keeps its source's time in whole seconds is older than
# the source, and make would then prepare again and repeat every repair round on its next call.
if {$swapped + $buffered == 0} {
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
  exec touch $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
  puts "Prepare: nothing to change, $::env(ECO_TARGET).odb is the frozen database"
  exit
}

# Legalize new and swapped cells only
remove_fillers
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
global_route -end_incremental
global_connect

# Route every signal net again from its guide, as the repair rounds do
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Prepare: wires of $destroyed nets removed"
repair_antennas -iterations 3
set route_args [list -output_drc $::env(REPORTS_DIR)/5_prepare_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/prepare_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Save the database before any extraction, which would drop the router's patches
write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
