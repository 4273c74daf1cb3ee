# Memory clock taps

# Hang each memory on the output of its branch gate, ahead of the buffers that the tree put behind the gate
foreach entry $::memory_clocks {
  lassign $entry iterm net
  $iterm connect $net
  puts "Clock taps: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
}

source $::env(FLOW_DIR)/common/clock_fanout.tcl
source $::env(FLOW_DIR)/common/repair_clocked.tcl
source $::env(FLOW_DIR)/common/report_clock.tcl
