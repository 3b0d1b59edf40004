# Partition fec_tile, functional mode

set clock_period 1111
set test_level 0
source constraints/fec_tile.sdc

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Registered ports
set_input_delay {*}$outside -max 828 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 828 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Link inputs
set link_inputs [get_ports {link_h_in* link_v_in* link_d_in*}]
set_input_delay {*}$outside -max 388 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# Link outputs
set link_outputs [get_ports {link_h_out* link_v_out* link_d_out*}]
set_output_delay {*}$outside -max 898 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
