# Memory clock pins

# Take the memories off the tree before it is built
# The tree builder gives memories a tree of their own and balances it to the registers, which takes away the lead that
# their data input hold needs. Each memory goes back onto its gate's output once the tree is built.
set ::memory_clocks {}
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getMaster]
  }
}
foreach master [lsort -unique $memories] {
  foreach cell [get_cells * -filter "ref_name == [$master getName]"] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      if {![llength [get_property $pin clocks]]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lappend ::memory_clocks [list $iterm [$iterm getNet]]
      puts "Clock sinks: [get_full_name $pin] taken off [[$iterm getNet] getName]"
      $iterm disconnect
    }
  }
}

# Keep the cells that the late kit update bans out of the tree and every repair
set_dont_use $::env(ECO_BANNED_CELLS)
