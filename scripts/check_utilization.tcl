# Utilization and aspect check

# Pass bands by level
# The partition is sized for 53% and should stay near square. The top holds the
# partitions in a row at about 3.5:1, and its own cells share the space left
# between and below them.
set bands {
  roi_quad {utilization {48.0 58.0} aspect {0.90 1.10}}
  roi_top  {free {0.0 60.0} aspect {3.15 3.85}}
}

# Read the database
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL  utilization: no readable database in CHECK_DB"
  exit 1
}
puts "Utilization check: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set level [$block getName]
if {![dict exists $bands $level]} {
  puts "FAIL  utilization: no pass band for design $level"
  exit 1
}
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::unit}]
}

# Add up cells and macros, leaving out fill
set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0.0 || [$die dy] <= 0 || $cell_count == 0} {
  puts "FAIL  utilization: $level has no core, die or cells"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set aspect [expr {double([$die dx]) / [$die dy]}]

puts [format "Outline of %s: die %.1f x %.1f um, core %.1f x %.1f um (%.0f um2)" $level \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] $core_area]
puts [format "Area: %d cells of %.0f um2, %d macros of %.0f um2" $cell_count $cell_area $macro_count $macro_area]
puts [format "Utilization: %.1f%% of the core (cells and macros), cells fill %.1f%% of the core outside macros" \
  $utilization $free_utilization]
puts [format "Aspect ratio: %.3f (die width over height)" $aspect]

# Judge each figure against its band
set failures 0
proc judge {name value low high unit} {
  set verdict [expr {$value >= $low && $value <= $high ? "PASS" : "FAIL"}]
  puts [format "%-5s %s: %.3f%s, band %.2f to %.2f%s" $verdict $name $value $unit $low $high $unit]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}
dict for {figure band} [dict get $bands $level] {
  lassign $band low high
  switch $figure {
    utilization { judge "utilization of $level" $utilization $low $high % }
    free        { judge "cell fill of $level outside macros" $free_utilization $low $high % }
    aspect      { judge "aspect ratio of $level" $aspect $low $high "" }
  }
}

if {$failures} {
  puts "Utilization check of $level: FAIL ($failures outside their band)"
  exit 1
}
puts "Utilization check of $level: PASS"
