# Placement checks

source $::env(FLOW_DIR)/common/checks.tcl
check_macros
check_constrained "the placed design"
