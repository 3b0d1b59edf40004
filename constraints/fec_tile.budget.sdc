# Partition fec_tile, port budgets

# Mode from the caller, functional by default
if {![info exists budget_mode]} {
    set budget_mode func
}
if {$budget_mode ni {func shift}} {
    error "fec_tile budgets: no mode $budget_mode, only func and shift"
}

# Clock at the H-tree tap
set budget_period [dict get {func 1111 shift 10000} $budget_mode]
create_clock -name clk -period $budget_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold test_mode and scan_en for the mode
set budget_test_level [dict get {func 0 shift 1} $budget_mode]
set_case_analysis $budget_test_level [get_ports test_mode]
set_case_analysis $budget_test_level [get_ports scan_en]

# Drivers and loads of the array around the tile
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port groups
set link_inputs [get_ports {link_h_in* link_v_in* link_d_in*}]
set link_outputs [get_ports {link_h_out* link_v_out* link_d_out*}]
set command_inputs [get_ports {cfg_* ctl_* vit_* sym_data* ld_* ta_* tx_* tb_rd_*}]
set control_inputs [get_ports {rst_n tile_index* test_mode scan_en scan_in*}]
set registered_outputs [get_ports {tb_data* tile_busy scan_out*}]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Functional mode
if {$budget_mode eq "func"} {
    set_input_delay {*}$outside -max 388 $link_inputs
    set_input_delay {*}$outside -min 0 $link_inputs
    set_output_delay {*}$outside -max 898 $link_outputs
    set_output_delay {*}$outside -min 0 $link_outputs
    set_input_delay {*}$outside -max 828 [concat $command_inputs $control_inputs]
    set_input_delay {*}$outside -min 0 [concat $command_inputs $control_inputs]
    set_output_delay {*}$outside -max 828 $registered_outputs
    set_output_delay {*}$outside -min 0 $registered_outputs
}

# Scan shift from the tester
if {$budget_mode eq "shift"} {
    set every_input [concat $link_inputs $command_inputs $control_inputs]
    set every_output [concat $link_outputs $registered_outputs]
    set_input_delay {*}$outside -max 4000 $every_input
    set_input_delay {*}$outside -min 0 $every_input
    set_output_delay {*}$outside -max 4000 $every_output
    set_output_delay {*}$outside -min 0 $every_output
}
