# Clock pin slew on routed wires

# Sign-off limits the slew at every register and clock gate clock pin to 150 ps at the typical corner, which the
# flow does not load. On the partition's routed tree the slow corner reads 1.55 times the typical slew (run P13:
# 0.259 against 0.167 ns at u_ingest/late_valid), so ECO_CLOCK_SLEW, given at the slow corner, stands at 0.2 ns:
# about 130 ps at the typical corner. Memory clock pins are left out, as sign-off leaves them out.

# Every clock pin of a standard cell whose slew exceeds the limit, as a list of the timer's pin and its slew
proc clock_slew_misses {limit} {
  set misses {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend misses [list $pin $slew]
    }
  }
  return $misses
}

# Give each buffer that drives a clock pin over the limit the next larger drive
# A tree of drive 8 at most saves power, and a drive-8 branch buffer with a register 200 um off slewed 167 ps at the
# typical corner in run P13: only such drivers grow. Drivers that are not buffers (clock gates) are reported.
proc upsize_clock_drivers {limit} {
  set next [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
    sg13g2_buf_8 sg13g2_buf_16]
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach miss [clock_slew_misses $limit] {
    lassign $miss pin slew
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  set resized 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $next $master]} {
      puts "Clock slew: driver $name ($master) is not a buffer that can grow"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $next $master]]
    incr resized
  }
  return $resized
}
