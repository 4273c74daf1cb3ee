# Flow checks

# Fail on a memory or block that overlaps another, leaves the core or misses the grid
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "Macros: $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Macros: $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "Macros: $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      if {[string compare $name [$other getName]] >= 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
        puts "Macros: $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} {
    error "Macros: $faults illegal placements"
  }
  puts "Macros: [llength $macros] placed legally"
}

# Fail on a constraint that matches nothing, as the log of reading it shows
proc check_sdc_matches {file} {
  tee -quiet -variable text [list read_sdc $file]
  set misses [regexp -all -inline -line {^.*(?:not found|matched no|no .* matched).*$} $text]
  if {[llength $misses]} {
    puts [join $misses \n]
    error "Constraints: [llength $misses] in [file tail $file] match nothing"
  }
  puts "Constraints: every name in [file tail $file] matches"
}

# Fail on an unconstrained endpoint, a port without delay or any other gap that check_setup finds
proc check_constrained {label} {
  if {![check_setup -verbose]} {
    error "Constraints: check_setup finds gaps in $label"
  }
  puts "Constraints: check_setup is clean in $label"
}
