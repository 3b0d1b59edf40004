# Array clock and surroundings

# Clock at the spine's south end
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold test_mode and scan_en for the mode.
# Both are static inputs in either mode, so their levels select the mode.
set_case_analysis $test_level [get_ports test_mode]
set_case_analysis $test_level [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the tiles' SRAMs where the tiles are read flat, since
# their models are typical only
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_check $sram_cells
}

# Drivers and loads of the surroundings. The array's timing views are
# written without the driver, since a view would count the clock port's
# driver into every arc.
if {![info exists views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
