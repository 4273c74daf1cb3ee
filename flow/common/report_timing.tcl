# Timing and area report of a stage

# Load a stage unless a flow step has the design open
source $::env(SCRIPTS_DIR)/load.tcl
if {[[ord::get_db] getChip] eq "NULL"} {
  load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
  estimate_parasitics -placement
}

# Cells and area
set block [ord::get_db_block]
set count 0
set area 0.0
set buffers 0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr count
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
  }
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
puts [format "Report: %d cells (%d buffers), %.0f um2 of cells" $count $buffers $area]
puts [format "Report: %d hold buffers, %.0f um2, %.2f%% of the cell area" $hold_buffers $hold_area \
  [expr {100.0 * $hold_area / $area}]]
report_design_area

# Slack at each corner
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "Report: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# Worst paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3
