# Cell names apart from net names

# Rename every cell that has the name of a net
# A Verilog netlist cannot hold a cell and a wire of one name, so sign-off's netlist reader stops on it. The clock
# fanout split once gave its buffers the names of their nets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_buffer
  if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
    error "Names: $new_name is taken, so $name cannot be renamed"
  }
  $inst rename $new_name
  puts "Names: cell $name renamed $new_name"
  incr renamed
}
puts "Names: $renamed cells renamed"
if {$renamed} {
  write_db $::env(RESULTS_DIR)/5_route.odb
}
