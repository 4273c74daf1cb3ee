# Partition views for the top

# Load the placed partition at the one corner of this session
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the functional constraints without the port drivers
# write_timing_model counts a port's driving cell into every arc, which the top then counts again.
set source [open $::env(SDC_FILE)]
set constraints [open $::env(OBJECTS_DIR)/abstract.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(OBJECTS_DIR)/abstract.sdc
estimate_parasitics -placement

# Write the timing view of this corner and the abstract
set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(QUAD_ABSTRACT)
write_timing_model -scene $corner -library_name roi_quad_$corner $::env(QUAD_ABSTRACT)/roi_quad_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(QUAD_ABSTRACT)/roi_quad.lef
puts "Abstract: roi_quad.lef and roi_quad_$corner.lib written"
