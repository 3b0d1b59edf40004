# Tile final views

set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/5_route.odb
source flow/fec_tile/setup.tcl

# Write the layout before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc $::env(RESULTS_DIR)/6_final.sdc

# Extract the wires and time both corners on them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef

# Read the wires back into each corner, since the extraction fills only one
read_spef -corner ss $::env(RESULTS_DIR)/6_final.spef
read_spef -corner ff $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/6_final_wns.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/6_final_wns.rpt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/6_final_wns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_drv.rpt
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/6_final_skew.rpt
report_design_area > $::env(REPORTS_DIR)/6_final_area.rpt
report_cell_usage > $::env(REPORTS_DIR)/6_final_cells.rpt
foreach report {wns area} {
    puts [read [open $::env(REPORTS_DIR)/6_final_$report.rpt]]
}

# Record the registers' mean clock latency at SS, which the top's own
# registers are matched to
set latency_file [open $::env(RESULTS_DIR)/6_final_latency.txt w]
puts $latency_file [format %.1f [mean_clock_arrival clk ss]]
close $latency_file
