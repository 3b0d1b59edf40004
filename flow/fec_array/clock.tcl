# Array clock tree

set stage_input $::env(RESULTS_DIR)/3_place.odb
source flow/fec_array/setup.tcl

# Lay the H-tree to the tiles and keep its nets on M6 and M7
source flow/fec_array/htree.tcl
source tools/hooks/htree_routing.tcl

# Build the own registers' tree below their branch of the trunk, with the
# nets behind the top's clock gates, which get no tree unless named
set own_clock_nets [list htree_own_clk]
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

# Registers' clock pins below a clock net, through buffers and gates
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {BUF*} $master] || [string match {ICG*} $master]} {
            set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
            lappend sinks {*}[clock_sinks [[$inst findITerm $output] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks "[$inst getName]/CLK"
        }
    }
    return $sinks
}

# Mean rise arrival over a list of pins
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [rise_arrival [get_pins $pin]]}]
    }
    expr {$sum / [llength $pins]}
}

# Delay each branch of the top's own registers until their mean latency
# matches that of the tiles' registers, the tap's arrival plus the tile's
# own mean latency. BUFx4 delay buffers go in ahead of the branch buffer one
# at a time, and the last one comes out again where it overshoots by more
# than half its delay.
set latency_file [open $::env(TILE_LATENCY_FILE)]
set tile_latency [string trim [read $latency_file]]
close $latency_file
set target [expr {[rise_arrival u_tile0/clk] + $tile_latency}]
puts "clock: tiles' registers at [format %.1f $target] ps"
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
unset_dont_touch [get_nets htree_trunk_clk]
foreach branch {htree_own htree_gates} side {-1 1} {
    set branch_inst [$block findInst $branch]
    set branch_input [$branch_inst findITerm A]
    set box [$branch_inst getBBox]
    set branch_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set branch_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sinks [clock_sinks [[$branch_inst findITerm Y] getNet]]
    set latency [mean_arrival $sinks]
    puts "clock: $branch, [llength $sinks] registers at [format %.1f $latency] ps"
    set delays 0
    while {$delays < 24} {
        set before $latency
        set name ${branch}_delay$delays
        set delay [odb::dbInst_create $block $delay_master $name]
        [$delay findITerm A] connect [$branch_input getNet]
        set delay_net [odb::dbNet_create $block ${name}_clk]
        $delay_net setSigType CLOCK
        $branch_input disconnect
        $branch_input connect $delay_net
        [$delay findITerm Y] connect $delay_net
        place_centred $delay [expr {$branch_x + $side * [ord::microns_to_dbu 1.08] * ($delays + 1)}] $branch_y
        estimate_parasitics -placement
        set latency [mean_arrival $sinks]
        set step [expr {$latency - $before}]
        if {$latency > $target + $step / 2} {
            set upstream [[$delay findITerm A] getNet]
            $branch_input disconnect
            $branch_input connect $upstream
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delay_net
            estimate_parasitics -placement
            set latency [mean_arrival $sinks]
            break
        }
        set_dont_touch [get_cells $name]
        incr delays
    }
    puts "clock: $branch, $delays delay buffers, registers at [format %.1f $latency] ps"
}
global_connect
set_dont_touch [get_nets htree_trunk_clk]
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
