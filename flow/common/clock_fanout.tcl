# Clock net fanout

# Split every clock net that drives more than eight pins
# The library's fanout limit of 8 holds on clock nets too, and the tree builder left branch buffers with 16 leaf
# buffers. Each group of up to eight sinks, taken in order along x, gets a buffer of its own beside it, so that
# every sink keeps the same depth. The buffer is the level's CLOCK_SPLIT_CELL, drive 16 unless the level names a
# smaller one.
set fanout_limit 8
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster [expr {[info exists ::env(CLOCK_SPLIT_CELL)] ? $::env(CLOCK_SPLIT_CELL) : "sg13g2_buf_16"}]]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {[llength $sinks] <= $fanout_limit} {
    continue
  }

  # Sort the sinks along x and cut them into groups
  set sinks [lsort -integer -index 0 $sinks]
  set group_count [expr {([llength $sinks] + $fanout_limit - 1) / $fanout_limit}]
  set group_size [expr {([llength $sinks] + $group_count - 1) / $group_count}]
  for {set group 0} {$group < $group_count} {incr group} {
    set members [lrange $sinks [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set name "[$net getName]_split_$group"
    set buffer [odb::dbInst_create $block $clock_buffer ${name}_buffer]
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK

    # Place the buffer at the centre of its sinks
    set x 0
    set y 0
    foreach member $members {
      lassign [[lindex $member 1] getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED

    # Move the group onto the new branch
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  }
  puts "Clock fanout: [$net getName] split into $group_count branches for [llength $sinks] sinks"
  incr split_count
}
puts "Clock fanout: $split_count nets split"

# Tie the new buffers to the supplies
global_connect
