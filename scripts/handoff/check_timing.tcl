# Netlist, parasitics and constraints of a hand-off

proc fail {message} {
  puts "Hand-off check: FAIL: $message"
  exit 1
}

# Read the netlist against the kit's and the macros' abstracts
# Load this session's corner only, as sign-off times each corner in a session of its own.
set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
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

# Read the corner's parasitics
read_spef -corner $corner $views/${level}_$corner.spef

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
puts "Hand-off check: parasitics read at $corner, $unannotated drivers without them drive no load"

# Time the mode against sign-off's figures
# Each corner's constraints name the registers nearest the mean clock arrival at that corner, as sign-off chooses
# them in its session of the corner.
set constraints $views/$level.$mode.$corner.resolved.sdc
if {![file exists $constraints]} {
  fail "missing $constraints"
}
read_sdc $constraints
set tolerance $::env(HANDOFF_TOLERANCE)
set far {}
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side -corner $corner]
  set key ${check}_slack_${mode}_$::env(HANDOFF_SIGNOFF_CORNER)_ns
  if {![dict exists $::env(HANDOFF_SIGNED) $key]} {
    fail "sign-off reports no $key"
  }
  set signed [dict get $::env(HANDOFF_SIGNED) $key]
  set difference [expr {$slack - $signed}]
  puts [format "Hand-off check: %s %s %s slack %.3f ns, sign-off %.3f ns, difference %+.3f ns, allowed %.3f ns" \
    $mode $corner $check $slack $signed $difference $tolerance]
  if {abs($difference) > $tolerance} {
    lappend far $check
  }
}
if {[llength $far]} {
  fail "the views time the $mode mode at the $corner corner apart from sign-off in [join $far { and }]"
}
puts "Hand-off check: $level $mode $corner timing PASS"
