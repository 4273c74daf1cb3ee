# Netlist, parasitics and constraints of a hand-off

proc fail {message} {
  puts "Hand-off check: FAIL: $message"
  exit 1
}

# Read the netlist against the kit's and the macros' abstracts
set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $views/$level.v
link_design $level
set block [ord::get_db_block]
puts "Hand-off check: $level.v links, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# Compare the ports with the abstract's pins, supply pins aside
set pins_file [open $::env(HANDOFF_PINS)]
set abstract_pins [lsort [split [string trim [read $pins_file]] \n]]
close $pins_file
set signal_pins [lmap name $abstract_pins {expr {$name in {VDD VSS} ? [continue] : $name}}]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {$ports ne $signal_pins} {
  fail "the ports of $level.v differ from the signal pins of $level.lef"
}
puts "Hand-off check: the [llength $ports] ports match the abstract's signal pins"

# Read each corner's parasitics
foreach corner {slow typ fast} {
  read_spef -corner $corner $views/${level}_$corner.spef
}

# Fail on a driver without parasitics whose net has a load
# Dummy clock loads and unread inputs drive nets without loads, which the extraction leaves out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
set loaded {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    if {[regexp {Found (\d+) partially} $name -> partial] && $partial > 0} {
      fail "$partial drivers are partly without parasitics"
    }
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  fail "[llength $loaded] drivers of loaded nets have no parasitics, such as [lrange $loaded 0 2]"
}
puts "Hand-off check: parasitics read at slow, typ and fast, $unannotated drivers without them drive no load"

# Time the mode against sign-off's figures
# The constraints name the registers nearest the mean clock arrival at the slow corner, where sign-off chooses them
# again at each corner. Port paths at the typical and fast corners may therefore differ a little.
read_sdc $views/$level.$mode.resolved.sdc
set far {}
foreach corner {slow typ fast} {
  set tolerance [expr {$corner eq "slow" ? $::env(HANDOFF_TOLERANCE) : $::env(HANDOFF_CORNER_TOLERANCE)}]
  foreach {check side} {setup max hold min} {
    set slack [worst_slack -$side -corner $corner]
    set key ${check}_slack_${mode}_$::env(HANDOFF_CORNER_[string toupper $corner])_ns
    set signed [dict get $::env(HANDOFF_SIGNED) $key]
    set difference [expr {$slack - $signed}]
    puts [format "Hand-off check: %s %s %s slack %.3f ns, sign-off %.3f ns, difference %+.3f ns, allowed %.3f ns" \
      $mode $corner $check $slack $signed $difference $tolerance]
    if {abs($difference) > $tolerance} {
      lappend far "$corner $check"
    }
  }
}
if {[llength $far]} {
  fail "the views time the $mode mode apart from sign-off at [join $far {, }]"
}
puts "Hand-off check: $level $mode timing PASS"
