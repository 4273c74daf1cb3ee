# Clock arrival report

# Load a stage unless a flow step has the design open
source $::env(SCRIPTS_DIR)/load.tcl
if {[[ord::get_db] getChip] eq "NULL"} {
  load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
source /opt/signoff/sdc.tcl

# Sum up each clock's register arrivals at each corner
# The arrivals are those that the port budgets count from, so memories are left out of them.
set means [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times [dict create]
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner [sta::time_sta_ui $time]
    }
  }
  dict for {corner values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $corner $mean
    puts [format "Clock: %s at %s, %d registers, arrival %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
}

# Compare each memory clock pin with its clock's mean register arrival
foreach master [::clock_arrival::macros] {
  foreach cell [get_cells -quiet * -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      if {![llength [get_property $pin clocks]]} {
        continue
      }
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      dict for {clock corners} $arrivals {
        dict for {corner time} $corners {
          set time [sta::time_sta_ui $time]
          set lead [expr {[dict get $means $clock $corner] - $time}]
          puts [format "Clock: %s at %s, arrival %.3f ns, %.3f ns ahead of the registers" \
            [get_full_name $pin] $corner $time $lead]
        }
      }
    }
  }
}
