# Clock net fanout

# Split every clock net that drives more than eight pins
# The library's fanout limit of 8 holds on clock nets too, and the tree builder left branch buffers with 16 leaf
# buffers. Each group of up to eight sinks, taken in order along x, gets a buffer of its own beside it, so that
# every sink keeps the same depth. The buffer is the level's CLOCK_SPLIT_CELL, drive 16 unless the level names a
# smaller one.
# In the repair rounds (::clock_split_clones set), a net driven by a buffer is split by clones of that buffer on the
# same input net instead, so that its sinks keep their arrival: antenna diodes that a round's route added to a
# link_clk branch of the 1.1 record run's top raised it to 12 pins, and the next round's new level delayed its two
# clock gates by 0.33 ns and broke the link clock's port skew. The first group stays on the buffer itself.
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

  # A buffer that drives the net, and its input net, where clones may split it
  set source ""
  if {[info exists ::clock_split_clones] && $::clock_split_clones} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]] && [[$driver findITerm A] getNet] ne "NULL"} {
          set source [[$driver findITerm A] getNet]
        }
      }
    }
  }
  for {set group 0} {$group < $group_count} {incr group} {
    set members [lrange $sinks [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    if {$source ne "" && $group == 0} {
      continue
    }
    if {$source ne ""} {
      set name "[$net getName]_clone_$group"
      set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
    } else {
      set name "[$net getName]_split_$group"
      set buffer [odb::dbInst_create $block $clock_buffer ${name}_buffer]
    }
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
    [$buffer findITerm A] connect [expr {$source ne "" ? $source : $net}]
    [$buffer findITerm X] connect $branch
  }
  puts "Clock fanout: [$net getName] split into $group_count branches for [llength $sinks] sinks\
    [expr {$source ne "" ? "by clones of its driver" : "by a new level"}]"
  incr split_count
}
puts "Clock fanout: $split_count nets split"

# Tie the new buffers to the supplies
global_connect
