# Unit synthesized alone

# Clock of either level, on every clock input of the unit
create_clock -name clk -period 1111 [get_ports -quiet {clk clk_turbo}]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode
set test_ports [get_ports -quiet {test_mode scan_en}]
if {[llength $test_ports]} {
    set_case_analysis 0 $test_ports
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_check $sram_cells
}

# Give every port the whole cycle. The unit's neighbours are not known here,
# so paths across a unit's edge are looser than in the flat level.
set_input_delay -clock clk 0 [all_inputs -no_clocks]
set_output_delay -clock clk 0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
