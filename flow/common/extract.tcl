# Parasitics of a routed stage

# Extract in a session of its own, since extraction drops the router's patches from the wires in memory
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_STAGE).odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Write each corner's parasitics as sign-off takes them
# The extraction rules are nominal, and sign-off scales their capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one. Each adjust_rc scales the extracted values, not the last scaled ones. The repair round reads these
# files, so that it sees the slack that sign-off will report.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(OBJECTS_DIR)/$::env(EXTRACT_STAGE)_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(OBJECTS_DIR)/$::env(EXTRACT_STAGE)_fast.spef
puts "Extract: $::env(EXTRACT_STAGE) parasitics written for the slow and fast corners"
