# Stop rule of the repair rounds

# Load a routed stage with its extracted wires at each corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(ECO_SOURCE)_$corner.spef
}

# Read the figures that sign-off judges
# Slew and load are counted with test_mode free, as the repair sees it, since sign-off's shift mode sets it.
# Setup is read with scan_en held low, as sign-off's func mode holds it. The flow's constraints time scan_en in func
# only so that hold repair also covers the shift paths.
set_case_analysis 0 [get_ports scan_en]
set setup [worst_slack -max]
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_DIR)/common/port_hold.tcl
port_hold_uncertainty
set hold [worst_slack -min]
unset_case_analysis [get_ports test_mode]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
# Count fanout misses from the report, since sta::max_fanout_violation_count crashes on this database
sta::redirect_string_begin
report_check_types -max_fanout -violators
set fanouts [regexp -all {VIOLATED} [sta::redirect_string_end]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
source $::env(FLOW_DIR)/common/clock_slew.tcl
set clock_slews [llength [clock_slew_misses $::env(ECO_CLOCK_SLEW)]]
source $::env(FLOW_DIR)/common/route_markers.tcl
set markers [lindex [drc_markers [stage_drc_report $::env(ECO_SOURCE)]] 0]

# Stop once setup keeps its target, hold is met and no limit is broken
set pass [expr {$setup >= $::env(ECO_SETUP_TARGET) && $hold >= 0.0 && $slews + $loads + $fanouts + $clock_slews + $markers == 0}]
set verdict [expr {$pass ? "PASS" : "FAIL"}]
set line [format "%s setup %.3f ns (target %.3f), hold %.3f ns, slew %d, capacitance %d, fanout %d, clock slew %d, route markers %d" \
  $verdict $setup $::env(ECO_SETUP_TARGET) $hold $slews $loads $fanouts $clock_slews $markers]
puts "Repair check of $::env(ECO_SOURCE): $line"
set out [open $::env(RESULTS_DIR)/$::env(ECO_SOURCE).check w]
puts $out $line
close $out
