# Tile abstract for the top

# Read the routed tile in a session of one corner, with constraints that
# name no driver. A timing view would otherwise count the clock port's
# driver into every arc, and a view written with several corners loaded
# would take the slow corner's clock-to-output times.
set views_without_drivers 1
set single_corner 1
set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/6_final.odb
source flow/fec_tile/setup.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the corner's timing view, and the abstract with the slow one
file mkdir $::env(RESULTS_DIR)/views
set corner $::env(VIEW_CORNER)
write_timing_model -library_name fec_tile_$corner $::env(RESULTS_DIR)/views/fec_tile_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/fec_tile.lef
}
