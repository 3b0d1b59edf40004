# Array routing

set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/4_clock.odb
source flow/fec_array/setup.tcl

# Route globally with room kept on the crowded lower layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_report_file $::env(REPORTS_DIR)/5_route_congestion.rpt -congestion_iterations 50

# Repair setup and hold on the global routes, then route again where cells moved
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS_DIR)/5_route_congestion.rpt -congestion_iterations 50
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/5_global_route_wns.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/5_global_route_wns.rpt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/5_global_route_wns.rpt
puts [read [open $::env(REPORTS_DIR)/5_global_route_wns.rpt]]

# Route in detail on M2 to M7
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Repair what the extracted wires still miss
set ::routing_top_layer M7
source tools/hooks/routed_repair.tcl

# Write the routed database, before the shift mode's hold repair and fill
write_db $::env(RESULTS_DIR)/5_1_route.odb
