# Port names of buffered nets

# Give a new name to every net that carries a port's name but no longer reaches that port
# Buffering an output port moves the port to a new net, and a netlist writer joins the old net, which keeps the
# port's name, to the port again: the scan output behind a port buffer then drove its own buffer's input (a loop and
# two drivers on scan_out[18], and wrong data for the logic on that net).
proc rename_port_named_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$port getNet] eq $net} {
      continue
    }
    set index 0
    while {[$block findNet "port_source_$index"] ne "NULL"} {
      incr index
    }
    $net rename "port_source_$index"
    puts "Port names: net $name, which port $name no longer reaches, renamed port_source_$index"
    incr renamed
  }
  return $renamed
}
