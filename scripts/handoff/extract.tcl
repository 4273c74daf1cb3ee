# Parasitics of a final database

read_db $::env(HANDOFF_DB)
source [file join [file dirname [info script]] names.tcl]
escape_names [ord::get_db_block]

# Extract once and scale the capacitance for each corner as sign-off does
# adjust_rc scales the extracted values, not the last scaled ones, so each corner takes its own factor.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(HANDOFF_WORK)/$corner.spef
  puts "Hand-off: $corner parasitics extracted, capacitance scaled by $factor"
}
