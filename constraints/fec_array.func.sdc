# Array fec_array, functional mode

set clock_period 1111
set test_level 0
source constraints/fec_array.sdc

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Stream ports and scan ports, next to the demapper
set_input_delay {*}$outside -max 400 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# rst_n is asynchronous and reaches only the reset synchronizer while
# test_mode is low. Bound its wire to one period in place of a port budget,
# and check no hold on it.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
