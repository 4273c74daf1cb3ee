# Global route settings

# Read the layer adjustments again, and keep the banned cells out of the repairs at this stage
source $::env(FASTROUTE_TCL)
set_dont_use $::env(ECO_BANNED_CELLS)

# Leave more of Metal2 and Metal3 to the router in the framers
# The incremental route after timing repair overflowed by up to four tracks in 40 routing cells of the framer under
# the third partition, on the lower layers where the FIFO entries' pins are, while Metal4 stayed 12% used.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35

# Read the constraints again, so that the repairs at this stage time the built tree with the current budgets
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC_FILE)

# Put a diode beside each partition input and beside each gate that a partition drives
# The partition's abstract carries no antenna values, so a long net across its edge can break the antenna rule in the
# GDS while check_antennas passes.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE_CELL)]

# Place one diode on a net near a point
proc place_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::antenna_diode "antenna_partition_$::antenna_count"]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::antenna_count
}
set ::antenna_diode $diode
set ::antenna_count 0

foreach quad [$block getInsts] {
  if {[[$quad getMaster] getName] ne "roi_quad"} {
    continue
  }
  set quad_box [$quad getBBox]
  foreach iterm [$quad getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Diode beside the input pin, just outside the partition
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {[$box yMin] <= [$quad_box yMin]} {
        set y [expr {[ord::dbu_to_microns [$quad_box yMin]] - 8.0}]
      } else {
        set y [expr {[ord::dbu_to_microns [$quad_box yMax]] + 6.0}]
      }
      place_diode $net $x $y
      continue
    }

    # Diode beside each gate on a partition output
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $quad || ![$load isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      place_diode $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    }
  }
}
puts "Antennas: $::antenna_count diodes beside the partitions' pins and the gates that they drive"
global_connect
detailed_placement
check_placement -verbose
