# Array hold repair in shift mode

# The functional constraints take no hold from rst_n, so hold in shift mode,
# where the tester drives rst_n as an ordinary input, is repaired in a
# session of its own with the shift constraints
set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/5_1_route.odb
set ::env(SDC_FILE) constraints/fec_array.shift.sdc
source flow/fec_array/setup.tcl
set ::routing_top_layer M7

# Time the inputs from the mean arrival over every register of the array,
# as flat timing does, and not over the top's own registers alone. At FF
# that mean lies 13.0 ps earlier (run hold-1), so every input path reads
# 13.0 ps less hold here than flat. Register paths read the same in both.
source /opt/signoff/sdc.tcl
set flat_mean_offset 13.0
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$flat_mean_offset}] [all_inputs -no_clocks]
set ::repair_hold_margin 5
source tools/hooks/routed_repair.tcl

# Fill the rows and join the fillers to the supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Write the database and the DEF
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
