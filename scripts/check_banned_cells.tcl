# Banned cell check

# Read the banned cells and the database
if {![info exists ::env(BANNED_CELLS)] || [llength $::env(BANNED_CELLS)] == 0} {
  puts "FAIL  banned cells: BANNED_CELLS names no cell"
  exit 1
}
set banned $::env(BANNED_CELLS)
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL  banned cells: no readable database in CHECK_DB ([expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {unset}}])"
  exit 1
}
puts "Banned cell check: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set level [$block getName]

# Fail on a name that the database's libraries do not hold, since it could never match
foreach master $banned {
  if {[[ord::get_db] findMaster $master] == "NULL"} {
    puts "FAIL  banned cells: $master is no cell of the libraries in $::env(CHECK_DB)"
    exit 1
  }
}

# Find every instance of a banned master
set found {}
set count 0
foreach inst [$block getInsts] {
  incr count
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $banned $master] >= 0} {
    lappend found [list [$inst getName] $master]
  }
}
if {$count == 0} {
  puts "FAIL  banned cells: $level has no instances"
  exit 1
}
puts "Banned cell check: $count instances of $level against [llength $banned] banned cells"

# List what is left
if {[llength $found]} {
  foreach pair [lsort -index 1 $found] {
    lassign $pair name master
    puts "  $master  $name"
  }
  puts "FAIL  banned cells of $level: [llength $found] left"
  exit 1
}
puts "PASS  banned cells of $level: none left"
