# Array abstract for the device

# Read the routed top in a session of one corner, with constraints that name
# no driver, as for the tile's views
set views_without_drivers 1
set single_corner 1
set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/6_final.odb
source flow/fec_array/setup.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the corner's timing view, and the abstract with the slow one
file mkdir $::env(RESULTS_DIR)/views
set corner $::env(VIEW_CORNER)
write_timing_model -library_name fec_array_$corner $::env(RESULTS_DIR)/views/fec_array_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/fec_array.lef
}
