# Synthesis of one level

# Read the run's settings
foreach name {SYNTH_TOP SYNTH_FILES SYNTH_SDC SYNTH_LIBS SYNTH_NETLIST SYNTH_REPORTS SYNTH_THREADS DONT_USE_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "synth.tcl: $name is not set"
        exit 1
    }
    set [string tolower $name] $::env($name)
}
set synth_blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set synth_parameters [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}]
set synth_stages [expr {[info exists ::env(SYNTH_STAGES)] ? $::env(SYNTH_STAGES) : ""}]
set synth_reset [expr {[info exists ::env(SYNTH_RESET)] ? $::env(SYNTH_RESET) : ""}]
set_thread_count $synth_threads
file mkdir $synth_reports

# Read the libraries, slow corner, standard cells first
foreach lib $synth_libs {
    puts "synth: reading $lib"
    read_liberty $lib
}

# Bar the flow's dont-use cells
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the RTL under its name, with its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$synth_reset ne ""} {
    set_reset_inputs $synth_reset
}

# Read the RTL
set read_options [list -top $synth_top]
foreach box $synth_blackboxes { lappend read_options -blackbox $box }
foreach parameter $synth_parameters { lappend read_options -parameter $parameter }
read_rtl {*}$read_options {*}$synth_files
link_design

# Keep every instantiated clock gate, also one whose enable is constant
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Keep the reset synchronizer's bypass cells, so that case analysis on
# test_mode cuts the reset pin from the logic
set bypass_cells [get_cells -hierarchical *u_sync*]
puts "synth: [llength $bypass_cells] reset bypass cells kept"
if {[llength $bypass_cells]} {
    set_dont_touch $bypass_cells
}

# Give each constant output its own tie cell, so that scan can take it over
set_tie_cells -per_port

# Port budgets count from the mean clock arrival at the registers, so the
# estimate leaves the clock tree's latency out of the port paths
set_layout_estimate -figures {latency 0}

# Read the constraints of the functional mode
puts "synth: constraints $synth_sdc"
read_sdc -read_dir /opt/signoff $synth_sdc

# Map
if {$synth_stages ne ""} {
    file mkdir $synth_stages
    synthesize -effort medium -stages $synth_stages
} else {
    synthesize -effort medium
}

# Report and write
report_results > $synth_reports/results.rpt
report_cell_usage > $synth_reports/cells.rpt
report_checks -path_count 20 > $synth_reports/paths.rpt
report_wns > $synth_reports/wns.rpt
report_tns > $synth_reports/tns.rpt
write_netlist $synth_netlist
puts "synth: wrote $synth_netlist"
