# Array clock tree

set stage_input $::env(RESULTS_DIR)/3_place.odb
source flow/fec_array/setup.tcl

# Lay the H-tree to the tiles and keep its nets on M6 and M7
source flow/fec_array/htree.tcl
source tools/hooks/htree_routing.tcl

# Build the own registers' tree below their branch of the trunk, with the
# nets behind the top's clock gates, which get no tree unless named
set own_clock_nets [list htree_own]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend own_clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "clock: own clock nets $own_clock_nets"
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $own_clock_nets -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
detailed_placement

# Read the constraints again behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rise arrival at a pin, midway between early and late
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
        error "clock: no rise arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# Delay the own branch until its registers' mean latency matches that of
# the tiles' registers, the tap's arrival plus the tile's own mean latency
set latency_file [open $::env(TILE_LATENCY_FILE)]
set tile_latency [string trim [read $latency_file]]
close $latency_file
set target [expr {[rise_arrival u_tile0/clk] + $tile_latency}]
set own_latency [mean_clock_arrival clk ss]
puts "clock: tiles' registers at [format %.1f $target] ps, own registers at [format %.1f $own_latency] ps"
set block [ord::get_db_block]
set own_input [[$block findInst htree_own] findITerm A]
set own_box [[$block findInst htree_own] getBBox]
set own_x [expr {([$own_box xMin] + [$own_box xMax]) / 2}]
set own_y [expr {([$own_box yMin] + [$own_box yMax]) / 2}]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
unset_dont_touch [get_nets htree_trunk]
set delays 0
while {$delays < 24} {
    set before $own_latency
    set delay [odb::dbInst_create $block $delay_master htree_delay$delays]
    [$delay findITerm A] connect [$own_input getNet]
    set delay_net [odb::dbNet_create $block htree_delay$delays]
    $delay_net setSigType CLOCK
    $own_input disconnect
    $own_input connect $delay_net
    [$delay findITerm Y] connect $delay_net
    place_centred $delay [expr {$own_x - [ord::microns_to_dbu 1.08] * ($delays + 1)}] $own_y
    estimate_parasitics -placement
    set own_latency [mean_clock_arrival clk ss]
    set step [expr {$own_latency - $before}]

    # Take the last buffer out again where it overshoots by over half a step
    if {$own_latency > $target + $step / 2} {
        set delay_net [$own_input getNet]
        foreach iterm [$delay_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set delay [$iterm getInst]
            }
        }
        set upstream [[$delay findITerm A] getNet]
        $own_input disconnect
        $own_input connect $upstream
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        estimate_parasitics -placement
        set own_latency [mean_clock_arrival clk ss]
        break
    }
    incr delays
}
puts "clock: $delays delay buffers, own registers at [format %.1f $own_latency] ps"
global_connect
set_dont_touch [get_nets htree_trunk]
if {$delays > 0} {
    set_dont_touch [get_cells htree_delay*]
}
detailed_placement
check_placement -verbose

# Repair setup at SS, then hold at both corners behind the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the timing behind it
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_clock_skew.rpt
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/4_clock_wns.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/4_clock_wns.rpt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/4_clock_wns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/4_clock_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/4_clock_hold.rpt
report_design_area > $::env(REPORTS_DIR)/4_clock_area.rpt
foreach report {wns area} {
    puts [read [open $::env(REPORTS_DIR)/4_clock_$report.rpt]]
}

# Write the database and the DEF
write_db $::env(RESULTS_DIR)/4_clock.odb
write_def $::env(RESULTS_DIR)/4_clock.def
