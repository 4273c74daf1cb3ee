# Timing repair on the built tree

# Read the constraints again, so that the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold, then legalize the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
