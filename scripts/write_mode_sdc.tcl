# Mode constraints of a routed level

# Read the routed level with one mode's constraints and its extracted wires
set ::clock_tree_built 1
set single_corner 1
set stage_input $::env(RESULTS_DIR)/6_final.odb
source flow/$::env(DESIGN_NAME)/setup.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write them back with the reference pin of the mean clock arrival resolved
write_sdc $::env(MODE_SDC)
puts "write_mode_sdc: $::env(DESIGN_NAME), $::env(SDC_FILE) written to $::env(MODE_SDC)"
