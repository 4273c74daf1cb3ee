# Constraint check of one mode

source $::env(FLOW_DIR)/common/checks.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/1_synth.odb

check_sdc_matches $::env(CHECK_SDC)
check_constrained [file tail $::env(CHECK_SDC)]
