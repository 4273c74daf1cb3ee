# Area growth by stage and class

# Stages of one level, in flow order
# The repair rounds on the routed database (5_4_eco, 5_5_eco and on) are found by name, since their number varies.
set stages {
  1_synth       {synthesis}
  2_1_floorplan {floorplan, before scan}
  2_floorplan   {floorplan, scan flip-flops}
  3_place       {placed}
  4_cts         {clock tree}
  5_1_grt       {global route}
  5_3_fillcell  {detailed route}
  5_route       {after the repair rounds}
  6_final       {final}
}
set classes {scan plain gates tree hold repair tie antenna logic}
set class_names {
  scan    {scan flip-flops}
  plain   {plain registers}
  gates   {clock gates}
  tree    {clock tree buffers and inverters}
  hold    {hold buffers}
  repair  {repair cells}
  tie     {tie cells}
  antenna {antenna diodes}
  logic   {logic}
}

# Drive-2 cells that stand in for the drive-1 cells that the late kit update bans
set twins {sg13g2_buf_2 sg13g2_buf_1 sg13g2_inv_2 sg13g2_inv_1 sg13g2_nand2_2 sg13g2_nand2_1 sg13g2_nor2_2 sg13g2_nor2_1}
set banned {sg13g2_buf_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1}

proc fail {message} {
  puts "FAIL  area growth: $message"
  exit 1
}

# Find the stage databases
if {![info exists ::env(AREA_RESULTS)] || ![file isdirectory $::env(AREA_RESULTS)]} {
  fail "no results folder in AREA_RESULTS"
}
set results $::env(AREA_RESULTS)
set rounds {}
foreach path [glob -nocomplain -directory $results 5_*_eco.odb] {
  if {[regexp {/5_([0-9]+)_eco\.odb$} $path -> index]} {
    lappend rounds [list $index [file rootname [file tail $path]]]
  }
}
set stage_list {}
foreach {stage title} $stages {
  if {$stage eq "5_route"} {
    foreach round [lsort -integer -index 0 $rounds] {
      lappend stage_list [lindex $round 1] "repair round [expr {[lindex $round 0] - 3}]"
    }
  }
  lappend stage_list $stage $title
}
foreach {stage title} $stage_list {
  if {![file readable $results/$stage.odb]} {
    fail "no database $results/$stage.odb"
  }
}
puts "Area growth: [expr {[llength $stage_list] / 2}] stages in $results"

# Read the twins' areas from the slow Liberty
if {[info exists ::env(AREA_LIBERTY)]} {
  set liberty $::env(AREA_LIBERTY)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
} else {
  fail "no Liberty in AREA_LIBERTY and no FLOW_HOME"
}
if {![file readable $liberty]} {
  fail "no Liberty $liberty"
}
if {[catch {read_liberty $liberty} message]} {
  fail "$liberty not read: $message"
}
set liberty_area [dict create]
foreach name [lsort -unique $twins] {
  set cell [get_lib_cells -quiet */$name]
  if {[llength $cell] != 1} {
    fail "$name not found in $liberty"
  }
  set area [get_property $cell area]
  if {![string is double -strict $area] || $area <= 0.0} {
    fail "no area of $name in $liberty"
  }
  dict set liberty_area $name $area
}
foreach {twin name} $twins {
  puts [format "Liberty: %s %.2f um2, %s %.2f um2" $twin [dict get $liberty_area $twin] $name \
    [dict get $liberty_area $name]]
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

# Mark every cell on a clock path, from each clock pin back to the ports
# A clock pin is a register's or clock gate's CLK, or a memory's or partition's pin named for a clock. Buffers and
# inverters on the way are the tree, and the nets they drive are clock nets. Cells that only load a clock net, such
# as the tree builder's dummy loads, count as the tree too.
proc clock_cells {block} {
  set tree [dict create]
  set nets [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "CLK" || ([$master isBlock] && [regexp -nocase {clk} $pin])) && [$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $nets [$net getId]]} {
      continue
    }
    dict set nets [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[is_buffer $master]} {
        dict set tree [$driver getName] 1
        lappend pending [[$driver findITerm A] getNet]
      } elseif {[$master findMTerm GCLK] ne "NULL"} {
        lappend pending [[$driver findITerm CLK] getNet]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_buffer $master] && ![dict exists $tree [$inst getName]]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL" && [dict exists $nets [$input getId]]} {
        dict set tree [$inst getName] 1
      }
    }
  }
  return $tree
}

# Return the last part of a hierarchical name, where an escaped slash does not divide
proc leaf_name {name} {
  return [lindex [split [string map {\\/ \x01} $name] /] end]
}

# Give the kind of a flow cell from its name: the words ahead of the first number (clkbuf_leaf, place, mouth_buffer)
proc name_kind {name} {
  set leaf [leaf_name $name]
  if {[string match *_split_* $leaf]} {
    return split
  }
  if {[regexp {^[A-Za-z]+(_[A-Za-z]+)*} $leaf kind]} {
    return $kind
  }
  return other
}

# Sort one stage's cells into classes
# Repair cells are the cells that synthesis did not write and that belong to no other class: the resizer's buffers
# and gate clones and the repair rounds' own buffers. Hold repair names its buffers hold<N> under the hierarchy of
# the cell that it serves.
proc read_stage {path synthesized} {
  global classes banned twins
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "$path not read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no design"
  }
  set block [$chip getBlock]
  set unit [$block getDbUnitsPerMicron]
  set tree [clock_cells $block]
  set stage [dict create level [$block getName] names {} macros 0 fill 0 banned 0]
  foreach class $classes {
    dict set stage $class [list 0 0.0]
  }
  foreach {twin name} $twins {
    dict set stage twin_$twin 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
      dict incr stage macros
      continue
    }
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict incr stage fill
      continue
    }
    dict lappend stage names $name
    if {[regexp {^hold[0-9]+$} [leaf_name $name]]} {
      if {![is_buffer $master]} {
        fail "$name in $path is named as a hold buffer but is a $master_name"
      }
      set class hold
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      set class gates
    } elseif {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"} {
      set class [expr {[$master findMTerm SCD] ne "NULL" ? "scan" : "plain"}]
    } elseif {[dict exists $tree $name]} {
      set class tree
    } elseif {[regexp {^sg13g2_tie(hi|lo)$} $master_name]} {
      set class tie
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
      set class antenna
    } elseif {[string match sg13g2_dlygate* $master_name]} {
      set class hold
    } elseif {$synthesized ne "" && ![dict exists $synthesized $name]} {
      set class repair
    } else {
      set class logic
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($unit * $unit)}]
    lassign [dict get $stage $class] count sum
    dict set stage $class [list [incr count] [expr {$sum + $area}]]
    if {$class in {tree repair}} {
      set key kind,$class,[name_kind $name]
      lassign [expr {[dict exists $stage $key] ? [dict get $stage $key] : {0 0.0}}] count sum
      dict set stage $key [list [incr count] [expr {$sum + $area}]]
    }
    if {[lsearch -exact $banned $master_name] >= 0} {
      dict incr stage banned
    }
    if {[dict exists $stage twin_$master_name]} {
      dict incr stage twin_$master_name
    }
  }
  odb::dbDatabase_destroy $db
  set total 0
  foreach class $classes {
    incr total [lindex [dict get $stage $class] 0]
  }
  if {$total == 0} {
    fail "$path holds no standard cells"
  }
  return $stage
}

# Read every stage, the synthesis first, whose cell names tell the flow's cells apart
set synthesized ""
set table [dict create]
foreach {stage_name title} $stage_list {
  puts "Area growth: reading $stage_name.odb ($title)"
  set stage [read_stage $results/$stage_name.odb $synthesized]
  if {$synthesized eq ""} {
    set synthesized [dict create]
    foreach name [dict get $stage names] {
      dict set synthesized $name 1
    }
    set level [dict get $stage level]
  } elseif {[dict get $stage level] ne $level} {
    fail "$stage_name.odb holds [dict get $stage level], not $level"
  }
  dict unset stage names
  dict set table $stage_name $stage
  set count 0
  set area 0.0
  foreach class $classes {
    lassign [dict get $stage $class] class_count class_area
    incr count $class_count
    set area [expr {$area + $class_area}]
  }
  dict set table $stage_name total [list $count $area]
  puts [format "  %-13s %7d cells %10.0f um2, %d memories or partitions and %d fillers left out" $stage_name $count \
    $area [dict get $stage macros] [dict get $stage fill]]
}

# Print cells and area by class and stage
proc print_table {title index format} {
  global stage_list classes class_names table
  puts ""
  puts "$title of $::level by class and stage"
  set line [format "%-34s" class]
  foreach {stage_name stage_title} $stage_list {
    append line [format " %13s" $stage_name]
  }
  puts $line
  foreach class [concat $classes total] {
    set line [format "%-34s" [expr {$class eq "total" ? "total" : [dict get $class_names $class]}]]
    foreach {stage_name stage_title} $stage_list {
      append line [format " %13s" [format $format [lindex [dict get $table $stage_name $class] $index]]]
    }
    puts $line
  }
}
print_table Cells 0 %d
print_table "Cell area (um2)" 1 %.0f

# Estimate what the ban of the drive-1 cells costs
# Each drive-2 twin is counted as if it stood in for a banned drive-1 cell. That overstates the swaps, since some of
# them would be drive 2 without the ban, and leaves out the larger gates that synthesis maps to around the ban.
puts ""
puts "Drive-2 twins of the banned cells, each counted at its area over its drive-1 twin"
foreach {stage_name stage_title} $stage_list {
  set line [format "  %-13s" $stage_name]
  set extra 0.0
  foreach {twin name} $twins {
    set count [dict get $table $stage_name twin_$twin]
    set difference [expr {[dict get $::liberty_area $twin] - [dict get $::liberty_area $name]}]
    set extra [expr {$extra + $count * $difference}]
    append line [format " %s %d," [regsub {^sg13g2_} $twin ""] $count]
  }
  append line [format " +%.0f um2; banned cells %d" $extra [dict get $table $stage_name banned]]
  puts $line
}

# Name the kinds of tree and repair cell at each stage
foreach class {tree repair} {
  puts ""
  puts "[string totitle [dict get $class_names $class]] by the kind in their names, cells and area"
  foreach {stage_name stage_title} $stage_list {
    set kinds {}
    dict for {key value} [dict get $table $stage_name] {
      if {[regexp "^kind,$class,(.*)\$" $key -> kind]} {
        lappend kinds [list $kind $value]
      }
    }
    set line [format "  %-13s" $stage_name]
    foreach entry [lsort -integer -decreasing -index {1 0} $kinds] {
      lassign $entry kind found
      append line [format " %s %d (%.0f um2)," $kind {*}$found]
    }
    puts [string trimright $line ,]
  }
}

puts ""
puts "PASS  area growth of $level: [expr {[llength $stage_list] / 2}] stages read"
exit 0
