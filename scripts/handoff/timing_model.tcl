# Timing view of one corner

# Load the layout at this session's corner only
# With several corners loaded, every view would take the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DB)
source [file join [file dirname [info script]] names.tcl]
escape_names [ord::get_db_block]

# Read the functional constraints without the port drivers
# write_timing_model counts a port's driving cell into every arc, which the parent then counts again.
set source [open $::env(HANDOFF_SDC)]
set stripped $::env(HANDOFF_WORK)/model_$corner.sdc
set constraints [open $stripped w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $stripped
set_propagated_clock [all_clocks]

# Read the extracted wires of this corner
read_spef -corner $corner $::env(HANDOFF_SPEF)

# Write the view
set name [[ord::get_db_block] getName]
write_timing_model -scene $corner -library_name ${name}_$corner $::env(HANDOFF_OUTPUT)
puts "Hand-off: $::env(HANDOFF_OUTPUT) written at the $corner corner"
