# Parasitics of a routed stage

# Extract in a session of its own, since extraction drops the router's patches from the wires in memory
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_STAGE).odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/$::env(EXTRACT_STAGE).spef
puts "Extract: $::env(EXTRACT_STAGE).spef written"
