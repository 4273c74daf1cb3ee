# Abstract and timing views of a hand-off

proc fail {message} {
  puts "Hand-off check: FAIL: $message"
  exit 1
}

# Bit names of a pin list, without the bus names that Liberty adds
proc bit_names {names} {
  set bits {}
  foreach name $names {
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      lappend bits $name
    }
  }
  return [lsort $bits]
}

# Read the abstract against the kit's technology
set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_OUT)
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $views/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "$views/$level.lef holds no macro $level"
}
if {![$master isBlock]} {
  fail "$level in $views/$level.lef is of class [$master getType], not a block"
}
set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "Hand-off check: %s.lef reads, %.3f x %.3f um, %d pins" $level \
  [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] [llength $lef_pins]]

# Read each corner's timing view and compare its pins with the abstract's
define_corners slow typ fast
foreach corner {slow typ fast} {
  read_liberty -corner $corner $views/${level}_$corner.lib
  set cells [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $cells] != 1} {
    fail "${level}_$corner.lib holds no cell $level"
  }
  set lib_pins [bit_names [lmap pin [get_lib_pins ${level}_$corner/$level/*] {get_name $pin}]]
  if {$lib_pins ne $lef_pins} {
    set missing [lmap name $lef_pins {expr {$name in $lib_pins ? [continue] : $name}}]
    set extra [lmap name $lib_pins {expr {$name in $lef_pins ? [continue] : $name}}]
    fail "${level}_$corner.lib and $level.lef differ in their pins, with [llength $missing] only in the LEF ([lrange $missing 0 4]) and [llength $extra] only in the Liberty ([lrange $extra 0 4])"
  }
  puts "Hand-off check: ${level}_$corner.lib reads, [llength $lib_pins] pins as in the abstract"
}

# Keep the pin list for the netlist check
set pins_file [open $::env(HANDOFF_PINS) w]
puts $pins_file [join $lef_pins \n]
close $pins_file
puts "Hand-off check: abstract and timing views PASS"
