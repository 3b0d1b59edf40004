# Tile clock tree

set stage_input $::env(RESULTS_DIR)/3_place.odb
source flow/fec_tile/setup.tcl

# Build the tree from the tap on M5 wire values, with SLVT buffers for a
# short insertion delay, since the tree's OCV comes off the link outputs
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40
detailed_placement
check_placement -verbose

# Read the constraints again, so that the port budgets count from the
# tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at SS, then hold at both corners behind the tree
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the timing behind it
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_clock_skew.rpt
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/4_clock_wns.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/4_clock_wns.rpt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/4_clock_wns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/4_clock_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/4_clock_hold.rpt
report_design_area > $::env(REPORTS_DIR)/4_clock_area.rpt
foreach report {wns area} {
    puts [read [open $::env(REPORTS_DIR)/4_clock_$report.rpt]]
}

# Write the database and the DEF
write_db $::env(RESULTS_DIR)/4_clock.odb
write_def $::env(RESULTS_DIR)/4_clock.def
