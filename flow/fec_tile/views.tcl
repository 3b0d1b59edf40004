# Tile abstract for the top

# Read the placed tile with constraints that name no driver.
# A timing view would otherwise count the clock port's driver into every arc.
set views_without_drivers 1
set stage_input $::env(RESULTS_DIR)/3_place.odb
source flow/fec_tile/setup.tcl

# Time the placed tile with an ideal clock, as the top's tree will feed it
estimate_parasitics -placement

# Write the corner's timing view, and the abstract with the slow one
file mkdir $::env(RESULTS_DIR)/views
set corner $::env(VIEW_CORNER)
write_timing_model -library_name fec_tile_$corner $::env(RESULTS_DIR)/views/fec_tile_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/fec_tile.lef
}
