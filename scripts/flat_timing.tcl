# Flat timing of one mode and corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "$mode $corner"
set failures 0
puts "Flat: $label, reading the design"

# Read the libraries and both levels' netlists
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design roi_top

# Find the partition instances
set partitions [get_cells -quiet * -filter "ref_name == roi_quad"]
if {![llength $partitions]} {
  error "Flat: roi_top holds no roi_quad instance"
}
set partition_names [lsort [lmap cell $partitions {get_full_name $cell}]]
puts "Flat: $label, partitions [join $partition_names {, }]"

# Read the parasitics, each partition's under its instance
# The reader takes each file's own divider. Setting the network's divider to the file's one first left 1.58 million
# SPEF lines unmatched and 210,000 drivers without parasitics, since the flat netlists' names hold the slashes.
proc read_parasitics {file args} {
  read_spef {*}$args $file
}
# The top's SPEF must come first and no timing may run in between. OpenSTA then joins each partition net to the top
# net at its hierarchical pin, and a top net read later would replace the joined network.
read_parasitics $::env(FLAT_TOP_SPEF)
foreach name $partition_names {
  read_parasitics $::env(FLAT_PARTITION_SPEF) -path $name
}

# Read the mode's constraints against the built tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "Flat: $label, constraints [file tail $::env(FLAT_SDC)] read"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "Flat: $label, $clock port budgets count from $pin"
}

# Run a report into a string, keeping its errors
proc capture {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Count nets without parasitics
# A driver with no load, such as the tree's dummy loads, needs none. Any other driver that the SPEF files miss, fully
# or in part, is timed without its wire and fails the run.
source [file join [file dirname [info script]] parasitic_annotation.tcl]
set annotation [parasitic_annotation "Flat: $label"]
set missing [dict get $annotation missing]
set dangling [dict get $annotation dangling]
set counts [dict create unannotated [dict get $annotation unannotated] \
  {partially unannotated} [dict get $annotation partial]]
puts "Flat: $label, [dict get $counts unannotated] unannotated drivers, $dangling of them without loads, and [dict get $counts {partially unannotated}] partly annotated"
if {[llength $missing]} {
  puts [join [lrange $missing 0 40] \n]
  puts "Flat: $label, FAIL, [llength $missing] drivers with loads lack parasitics"
  incr failures
} else {
  puts "Flat: $label, every driver with loads has parasitics"
}

# Count unconstrained endpoints
set unconstrained [capture check_setup -verbose -unconstrained_endpoints]
set endpoints [regexp -all -line {^\s+\S+} $unconstrained]
if {[string trim $unconstrained] ne ""} {
  puts [join [lrange [split [string trim $unconstrained] \n] 0 40] \n]
  puts "Flat: $label, FAIL, $endpoints unconstrained endpoints"
  incr failures
} else {
  puts "Flat: $label, every endpoint is constrained"
}

# Compare the partitions' register arrivals with the top's own
# Each level's port budgets count from the mean arrival at its own registers, so this offset is what the flat slack
# at the boundary gains or loses against the levels' own timing.
lassign [::clock_arrival::measure core_clk] clock arrivals means
set sums [dict create]
dict for {pin corners} $arrivals {
  set owner top
  foreach name $partition_names {
    if {[string first "$name/" [get_full_name $pin]] == 0} {
      set owner $name
    }
  }
  dict for {scene time} $corners {
    dict lappend sums $owner [sta::time_sta_ui $time]
  }
}
if {![dict exists $sums top]} {
  error "Flat: $label, no register of the top is clocked by core_clk"
}
set top_values [dict get $sums top]
set top_mean [expr {[tcl::mathop::+ {*}$top_values] / [llength $top_values]}]
puts [format "Flat: %s, core_clk mean arrival %.3f ns at %d registers of the top" $label $top_mean [llength $top_values]]
foreach name $partition_names {
  if {![dict exists $sums $name]} {
    error "Flat: $label, no register of $name is clocked by core_clk"
  }
  set values [dict get $sums $name]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "Flat: %s, core_clk mean arrival %.3f ns at %d registers of %s, %+.3f ns from the top's" \
    $label $mean [llength $values] $name [expr {$mean - $top_mean}]]
}

# Report the worst slack across each group of partition pins
# Paths through the partition pins also meet the lane crossings, whose clocks share no period. The crossings are
# bounded by set_max_delay, so the warning about it is left out.
suppress_msg 1010
proc boundary_slack {side pins} {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "INF" || $slack eq "-INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
foreach group {pix_data pix_valid pix_sof wr_* rd_valid rd_slot rd_done cfg_* out_*} {
  set pins [get_pins -quiet [lmap name $partition_names {string cat $name / $group}]]
  if {![llength $pins]} {
    error "Flat: $label, no partition pin matches $group"
  }
  set setup [boundary_slack max $pins]
  set hold [boundary_slack min $pins]
  if {$setup eq "" && $hold eq ""} {
    puts "Flat: $label, boundary $group carries no timed path"
    continue
  }
  set figures {}
  foreach {check slack} [list setup $setup hold $hold] {
    if {$slack eq ""} {
      lappend figures "$check none"
    } else {
      lappend figures [format "%s %.3f ns" $check $slack]
    }
  }
  puts "Flat: $label, boundary $group [join $figures {, }]"
}

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3

# Sum up the slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "Flat: %s, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
  $label $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0.0} {
  puts [format "Flat: %s, FAIL, setup slack %.3f ns" $label $setup_wns]
  incr failures
}
if {$hold_wns < 0.0} {
  puts [format "Flat: %s, FAIL, hold slack %.3f ns" $label $hold_wns]
  incr failures
}

# Give the verdict of this mode and corner
if {$failures} {
  puts "Flat: $label FAIL"
  exit 1
}
puts "Flat: $label PASS"
exit 0
