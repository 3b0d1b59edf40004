# Array placement

set stage_input $::env(RESULTS_DIR)/2_floorplan.odb
source flow/fec_array/setup.tcl
source flow/scan.tcl
source flow/fec_array/scan_order.tcl

# Place once for the scan order
set placement_density 0.5
global_placement -density $placement_density -pad_left 1 -pad_right 1

# Stitch the top's four chains by place, one clock branch after the other.
# The free registers and those behind the top's clock gate hang from two
# branches of the trunk that are matched at SS only, so a chain that went
# back and forth between them needed about three hold buffers at every
# crossing (run hold-1). Each chain now crosses at most once.
set branches [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }
}
set total [llength [concat {*}[dict values $branches]]]
set order {}
foreach net [lsort [dict keys $branches]] {
    set flops [dict get $branches $net]
    set bands [expr {max(1, round(4.0 * [llength $flops] / $total))}]
    puts "scan: [llength $flops] flops on clock net $net in $bands bands"
    lappend order {*}[scan_order $flops $bands]
}
scan_stitch_order {32 33 34 35} $order
global_placement -timing_driven -incremental -density $placement_density -pad_left 1 -pad_right 1

# Put a buffer on every port, also on the inputs that buffer_ports passes over
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} {
        continue
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL \
                -buffer_name port_buffer -net_name port_net
            break
        }
    }
}

# Keep every port's buffer through repair, which otherwise takes some out
# again for speed (m_axis_tready's)
foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "clk" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}

# Buffer and size against the slew, capacitance and fanout limits with a
# margin for the routes. The modes hold scan_en and test_mode constant, so
# their case analysis is lifted here, or their trees are left unrepaired.
# Later repairs never see these trees again, so they get a wider margin,
# since the tree and the routes added 18% to their slew.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Keep the buffer trees of scan_en and test_mode, which later repairs see as
# constant and would take apart
proc keep_tree {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
            keep_tree [[$inst findITerm Y] getNet]
        }
    }
}
foreach port {scan_en test_mode} {
    keep_tree [[$block findBTerm $port] getNet]
}
detailed_placement
check_placement -verbose

# Repair setup at the placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the placed timing
estimate_parasitics -placement
file mkdir $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/3_place_wns.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/3_place_wns.rpt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/3_place_wns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/3_place_drv.rpt
report_design_area > $::env(REPORTS_DIR)/3_place_area.rpt
report_cell_usage > $::env(REPORTS_DIR)/3_place_cells.rpt
foreach report {wns area} {
    puts [read [open $::env(REPORTS_DIR)/3_place_$report.rpt]]
}

# Write the database, the DEF and the netlist
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
