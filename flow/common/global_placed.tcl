# Global placement hooks

# Stitch the scan chains by location, then check the placement
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/common/check_placed.tcl
