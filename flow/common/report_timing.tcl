# Timing and area report of a placed stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

# Cells and area
set block [ord::get_db_block]
set count 0
set area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr count
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
  }
}
puts [format "Report: %d cells (%d buffers), %.0f um2 of cells" $count $buffers $area]
report_design_area

# Slack at each corner
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "Report: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# Worst paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3
