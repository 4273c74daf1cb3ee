# Supply check

# Fail on a supply pin that reaches no grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "Supply: $unconnected pins on no net"
}
puts "Supply: every supply pin is on a net and both grids are whole"
