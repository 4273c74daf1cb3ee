# Reconnect every clone that the tree builder left with an open input

# At the top the tree builder cloned a register tap buffer beside eight far registers and left the copy's input
# open, which stopped their clock. The copy takes the input net of the buffer that it was cloned from. Returns the
# count of inputs reconnected.
proc reconnect_open_clones {} {
  set block [ord::get_db_block]
  set reconnected 0
  foreach inst [$block getInsts] {
    if {![regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> original_name]} {
      continue
    }
    set original [$block findInst $original_name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] != "NULL" || $original == "NULL"} {
        continue
      }
      set source [[$original findITerm [[$iterm getMTerm] getName]] getNet]
      if {$source != "NULL"} {
        $iterm connect $source
        puts "Clones: [$inst getName]/[[$iterm getMTerm] getName] joined to [$source getName]"
        incr reconnected
      }
    }
  }
  return $reconnected
}
