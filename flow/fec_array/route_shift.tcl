# Array hold repair in shift mode

# The functional constraints take no hold from rst_n, so hold in shift mode,
# where the tester drives rst_n as an ordinary input, is repaired in a
# session of its own with the shift constraints
set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/5_1_route.odb
set ::env(SDC_FILE) constraints/fec_array.shift.sdc
source flow/fec_array/setup.tcl
set ::routing_top_layer M7

# Keep 20 ps of hold in hand, since flat timing counts the port budgets
# from the mean over every flop, which lies up to 15 ps from the mean over
# the top's own registers
set ::repair_hold_margin 20
source tools/hooks/routed_repair.tcl

# Fill the rows and join the fillers to the supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Write the database and the DEF
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
