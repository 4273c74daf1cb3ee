# Partition views for the top

# Load the partition at the one corner of this session
# ABSTRACT_STAGE names the database: 3_place lets the top start early, 6_final gives the views for sign-off.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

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
# Time a built tree with propagated clocks, so that the views carry the partition's clock latency
if {$stage != "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(OBJECTS_DIR)/abstract.sdc
if {$stage != "3_place"} {
  set_propagated_clock [all_clocks]
}

# Extract the routed wires, or estimate them before routing
# The timer takes no parasitics from the extractor itself, and views written so had no wire delay: the partition's
# clock latency came out 1.2 ns short, and flat timing then found hold misses that the top's sign-off did not. The
# extracted wires go through a SPEF file, scaled for the corner as sign-off scales them.
set corner [lindex $::env(CORNERS) 0]
if {$stage == "6_final"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  set spef $::env(OBJECTS_DIR)/abstract_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Write the mean clock arrival at the partition's registers
# A view gives only the earliest and latest clock tree paths, and the top balances its tree to the mean.
# Before the tree is built the clocks are ideal, and every register takes the pin's arrival.
source /opt/signoff/sdc.tcl
set arrivals {}
if {$stage == "3_place"} {
  set arrivals [lrepeat [llength [all_registers -edge_triggered -clock_pins]] 0.0]
} else {
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
  }
}
if {![llength $arrivals]} {
  error "Abstract: no register clock arrival on core_clk"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
file mkdir $::env(QUAD_ABSTRACT)
set clock_file [open $::env(QUAD_ABSTRACT)/roi_quad_$corner.clock w]
puts $clock_file [format "core_clk mean %.4f min %.4f max %.4f registers %d" $mean \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
close $clock_file
puts [format "Abstract: core_clk arrives at %d registers %.3f ns after the pin on average" [llength $arrivals] $mean]

# Write the timing view of this corner and the abstract
file mkdir $::env(QUAD_ABSTRACT)
write_timing_model -scene $corner -library_name roi_quad_$corner $::env(QUAD_ABSTRACT)/roi_quad_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(QUAD_ABSTRACT)/roi_quad.lef
puts "Abstract: roi_quad.lef and roi_quad_$corner.lib written from $stage"
