# Global route reports

source $::env(FLOW_DIR)/common/report_clock.tcl
source $::env(FLOW_DIR)/common/report_timing.tcl
