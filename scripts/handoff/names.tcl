# Names of a final database as its parasitics give them

# Escape the slashes of names outside the kept modules
# The timer takes a slash in a name as a step into a kept module. A cell cloned at the top keeps the slash of the
# name that it was cloned from, such as clone_1_u_config_decoder/u_parse_gate.u_cell, and its parasitics were then
# not found.
proc escape_names {block} {
  set modules [dict create]
  foreach module_inst [$block getModInsts] {
    dict set modules [lindex [split [$module_inst getName] /] 0] 1
  }
  set escaped 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {![regexp {^([^/\\]*(\\.[^/\\]*)*)/} $name -> first]} {
      continue
    }
    if {![dict exists $modules $first]} {
      $object rename [regsub -all {([^\\])/} $name {\1\\/}]
      incr escaped
    }
  }
  puts "Names: [dict size $modules] kept modules, $escaped names outside them escaped"
}
