# Netlists and abstract of a final database

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set name [$block getName]

# Leave out the cells without signal pins
# Fillers carry no connection, and neither netlist lists them, as for sign-off's layout versus schematic.
set used [dict create]
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {master_name master} $used {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $master_name
  }
}
puts "Hand-off: $name has [llength [$block getInsts]] instances of [dict size $used] cells, left out: [lsort $physical]"

# Write the netlists
write_verilog -remove_cells $physical $::env(HANDOFF_OUT)/$name.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_OUT)/$name.pg.v
puts "Hand-off: $name.v and $name.pg.v written"

# Write the abstract when asked
if {[info exists ::env(HANDOFF_ABSTRACT_LEF)] && $::env(HANDOFF_ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT_LEF)
  puts "Hand-off: $::env(HANDOFF_ABSTRACT_LEF) written"
}
