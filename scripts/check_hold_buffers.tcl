# Hold buffer share check

set limit_pct 10.0

# Read the database
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL  hold buffers: no readable database in CHECK_DB"
  exit 1
}
puts "Hold buffer check: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set level [$block getName]
set unit [$block getDbUnitsPerMicron]

# Sort the standard cells, leaving out macros, blocks and fill
# Hold repair names each buffer that it inserts hold<N>, under the hierarchy of
# the instance that it serves, so only the last part of the name is matched.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set strange {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($unit * $unit)}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      lappend strange [$inst getName]
    }
  }
}
if {$cell_count == 0} {
  puts "FAIL  hold buffers: $level has no standard cells"
  exit 1
}

# Report the share
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "Cells of %s: %d standard cells of %.0f um2" $level $cell_count $cell_area]
puts [format "Hold buffers: %d of %.0f um2" $hold_count $hold_area]
dict for {name count} $hold_masters {
  puts "  $name: $count"
}

# A cell named like a hold buffer that is no buffer means the naming has changed
if {[llength $strange]} {
  puts "FAIL  hold buffers: [llength $strange] cells named hold<N> are not buffers, such as [lindex $strange 0]"
  exit 1
}
if {$share < $limit_pct} {
  puts [format "PASS  hold buffer share of %s: %.2f%% of the standard-cell area, limit under %.0f%%" $level $share $limit_pct]
  exit 0
}
puts [format "FAIL  hold buffer share of %s: %.2f%% of the standard-cell area, limit under %.0f%%" $level $share $limit_pct]
exit 1
