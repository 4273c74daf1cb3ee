# Drivers without parasitics after read_spef

# Return a dict of the report's counts (unannotated, partial), the drivers with loads that lack parasitics, fully or in
# part (missing), and the count of unannotated drivers without loads (dangling), such as the tree's dummy loads,
# which need none. An unparsed line or a report without its counts is an error.
proc parasitic_annotation {label} {
  sta::redirect_string_begin
  set failed [catch {report_parasitic_annotation -report_unannotated} message]
  set annotation [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  set counts {}
  set section ""
  set missing {}
  set dangling 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
      continue
    }

    # Skip the loads listed under a partly annotated driver
    if {[string trim $line] eq "" || [regexp {^  \S} $line]} {
      continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      error "$label, unparsed line '$line' in the parasitic annotation report"
    }
    if {$section eq "partially unannotated"} {
      lappend missing $name
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [sta::get_port_pin_error pin $name]
    }
    if {[parasitic_annotation_has_loads $pin]} {
      lappend missing $name
    } else {
      incr dangling
    }
  }
  if {[dict size $counts] != 2} {
    puts $annotation
    error "$label, the parasitic annotation report has no count of unannotated drivers"
  }
  return [dict create unannotated [dict get $counts unannotated] partial [dict get $counts {partially unannotated}] \
    missing $missing dangling $dangling]
}

# Whether a driver pin has a leaf load
proc parasitic_annotation_has_loads {pin} {
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && [$other is_leaf]} {
      set found 1
    }
  }
  $pins finish
  return $found
}
