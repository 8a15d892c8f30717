# Timing repair after the clock tree

# Read the constraints again so that port delays count from the built tree
set ::clock_tree_built 1
read_sdc $::env(GTR_FLOW_SDC)

# Repair against the tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
