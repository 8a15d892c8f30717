# Constraints of one mode on the routed block

# Read the slow corner, the routed block and its wires
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Read the mode's constraints after the tree
# The port delays then take their reference pins from the routed clock tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)

# Write them out whole
write_sdc $::env(VIEWS_OUT_SDC)
puts "views: wrote $::env(VIEWS_OUT_SDC)"
