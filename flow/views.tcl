# Timing view of one corner

# Read the corner's libraries and the routed block
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_DB)

# Read the functional constraints
# The copy leaves out set_driving_cell, because the timing model would add the
# input driver's delay to every arc from the clock pins.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Extract the routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# Report the block's own slack at this corner
report_worst_slack -max
report_worst_slack -min

# Write the model
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEWS_LIB)
puts "views: wrote $::env(VIEWS_LIB) and $::env(VIEWS_SPEF)"
