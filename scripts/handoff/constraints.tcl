# Constraints with their reference pins written out

# Load the layout at this session's corner only
# Sign-off chooses the register nearest the mean clock arrival in a session of each corner. With several corners
# loaded, the constraints would choose one register for all of them.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DB)
source [file join [file dirname [info script]] names.tcl]
escape_names [ord::get_db_block]
read_spef -corner $corner $::env(HANDOFF_SPEF)

# Read the mode's constraints on the built tree
# The constraints place each port budget at the register nearest the mean clock arrival. Writing them again names
# that register, so that a timer without the sign-off tool's Tcl file reads the same budgets at this corner.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write them with every name resolved
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUTPUT)
puts "Hand-off: $::env(HANDOFF_OUTPUT) written from $::env(HANDOFF_SDC) at the $corner corner"
