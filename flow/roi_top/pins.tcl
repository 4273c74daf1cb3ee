# Top pins

# Place the partitions first, so that the pins can line up with theirs
source $::env(FLOW_DIR)/roi_top/partitions.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_right [ord::dbu_to_microns [$die xMax]]
set ::die_top [ord::dbu_to_microns [$die yMax]]

# Place one pin on a track of an edge, at a distance along it
proc place_edge_pin {name edge along} {
  if {$edge in {north south}} {
    set along [expr {round($along / 0.48) * 0.48}]
    set location [list $along [expr {$edge eq "north" ? $::die_top - 0.5 : 0.5}]]
    place_pin -pin_name $name -layer Metal4 -location $location -pin_size {0.20 1.00}
  } else {
    set along [expr {round($along / 0.42) * 0.42}]
    place_pin -pin_name $name -layer Metal3 -location [list 0.5 $along] -pin_size {1.00 0.20}
  }
}

# Spread pins evenly over a span of one edge
proc place_span {names edge start end} {
  set step [expr {($end - $start) / [llength $names]}]
  set i 0
  foreach name $names {
    place_edge_pin $name $edge [expr {$start + ($i + 0.5) * $step}]
    incr i
  }
  puts [format "Pins: %d on the %s edge from %.1f to %.1f um" [llength $names] $edge $start $end]
}

# List the bits of port patterns in index order
proc port_bits {args} {
  set names {}
  foreach pattern $args {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend bits [$bterm getName]
      }
    }
    if {![llength $bits]} {
      error "Pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Span of a partition pin group, in the top's coordinates
proc partition_span {quad pattern} {
  set xs {}
  foreach iterm [$quad getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# Pixel words straight above each partition's pixel pins
set quads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "roi_quad" && [regexp {u_quad(\d+)$} [$inst getName] -> index]} {
    lappend quads [list $index $inst]
  }
}
foreach entry [lsort -integer -index 0 $quads] {
  lassign $entry index quad
  foreach iterm [$quad getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^pix_data\[(\d+)\]$} $pin -> bit]} {
      set box [$iterm getBBox]
      place_edge_pin "pix_q${index}_data\[$bit\]" north [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  puts "Pins: pix_q${index}_data above [$quad getName]"
}

# Frame controls at the middle of the north edge
set middle [expr {$::die_right / 2}]
place_span [port_bits pix_valid pix_sof] north [expr {$middle - 5.0}] [expr {$middle + 5.0}]

# Decision, downlink and core reset on the west edge beside the south strip
place_span [port_bits core_rst_n dec_valid {dec_data\[*\]} dl_valid {dl_data\[*\]}] west 10.0 [expr {$::top_south_strip - 10.0}]

# Lanes and each partition's scan chains below it
foreach entry [lsort -integer -index 0 $quads] {
  lassign $entry index quad
  lassign [partition_span $quad out_*] start end
  place_span [port_bits lane${index}_ready lane${index}_valid lane${index}_last "lane${index}_data\\\[*\\\]"] south $start $end
  lassign [partition_span $quad scan_*] start end
  set chains {}
  for {set k 0} {$k < 4} {incr k} {
    lappend chains "scan_in\[[expr {4 * $index + $k}]\]" "scan_out\[[expr {4 * $index + $k}]\]"
  }
  place_span $chains south [expr {$start - 10.0}] [expr {$end + 10.0}]
}

# Clocks at the middle of the south edge, where the paths to the four partitions' clock pins are equal
place_edge_pin core_clk south $middle
place_edge_pin link_clk south [expr {$middle + 4.8}]

# Link reset and test controls beside them
set test_pins [port_bits link_rst_n scan_en test_mode]
for {set chain 16} {$chain < 20} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_span $test_pins south [expr {$middle + 10.0}] [expr {$middle + 60.0}]

# Fail on a port that no group placed
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] ni {POWER GROUND} && (![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE")} {
    error "Pins: [$bterm getName] has no place"
  }
}
