# Layout targets of a level

set level $::env(LEVEL)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
set failures 0

proc check {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc give_up {reason} {
    puts "FAIL  $reason"
    puts "check_targets: $::level, not measured"
    exit 1
}

# Limit of a target, which a variable of the same name can replace
proc limit {name default} {
    if {[info exists ::env($name)]} {
        puts "check_targets: $name set to $::env($name) in place of $default"
        return $::env($name)
    }
    return $default
}

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc area {box} {
    expr {[microns [$box dx]] * [microns [$box dy]]}
}

puts "check_targets: $level from $::env(DATABASE)"
if {![file readable $::env(DATABASE)]} {
    give_up "inputs: no file $::env(DATABASE)"
}

# Read the technology, the cells and the database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
if {$level eq "fec_tile"} {
    foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Sort the instances. Standard cells count taps, buffers, clock and hold
# cells, and leave out fill and decap. Hold cells are the buffers that hold
# repair inserts under the names hold1, hold2 and so on.
set cell_area 0.0
set macro_area 0.0
set counted_cells 0
set slvt_cells 0
set hold_cells 0
set hold_area 0.0
set hold_masters {}
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set size [area [$inst getBBox]]
    set cell_area [expr {$cell_area + $size}]
    if {[regexp {^TAPCELL} $name]} {
        incr taps
        continue
    }
    incr counted_cells
    if {[string match *_SL $name]} {
        incr slvt_cells
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
        if {![regexp {^(BUF|HB|DLY)} $name]} {
            give_up "hold cells: [$inst getName] is a $name, not a buffer or delay cell"
        }
        incr hold_cells
        set hold_area [expr {$hold_area + $size}]
        dict incr hold_masters $name
    }
}
if {$counted_cells == 0} {
    give_up "cells: no standard cells in $::env(DATABASE)"
}
puts [format "check_targets: %d cells and %d taps, %.1f um2 of standard cells, %.1f um2 of macros" \
    $counted_cells $taps $cell_area $macro_area]
puts "check_targets: hold cells [expr {$hold_cells ? $hold_masters : "none"}]"

# SLVT share and hold cell area of the level
set slvt_limit [limit SLVT_LIMIT 28.0]
set hold_limit [limit HOLD_AREA_LIMIT 10.0]
set slvt_share [expr {100.0 * $slvt_cells / $counted_cells}]
check slvt_$level [expr {$slvt_share <= $slvt_limit}] \
    [format "%.1f%% of cells (%d of %d, taps, fill and decap left out; limit %g%%)" $slvt_share $slvt_cells $counted_cells $slvt_limit]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
check hold_area_$level [expr {$hold_share < $hold_limit}] \
    [format "%.2f%% of standard-cell area (%d hold cells, %.1f of %.1f um2; limit under %g%%)" $hold_share $hold_cells $hold_area $cell_area $hold_limit]

if {$level eq "fec_tile"} {

    # Utilization of the core that the SRAMs leave
    set target [limit UTILIZATION_TARGET 54.0]
    set tolerance [limit UTILIZATION_TOLERANCE 2.0]
    set core_area [area [$block getCoreArea]]
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    check utilization [expr {abs($utilization - $target) <= $tolerance}] \
        [format "%.1f%% (%.1f um2 over %.1f um2 of core less %.1f um2 of SRAM; target %g%% +/- %g points)" \
            $utilization $cell_area $core_area $macro_area $target $tolerance]

    # Keep the counts for the figures of the whole array
    set figures [open $::env(FIGURES_FILE) w]
    puts $figures [list database $::env(DATABASE) cells $counted_cells slvt_cells $slvt_cells cell_area $cell_area hold_cells $hold_cells hold_area $hold_area]
    close $figures

    # Time the tile with its tree at the slow corner
    if {$estimate} {
        puts "ESTIMATE: the tile's parasitics are estimated from the placement, so the latencies are estimates"
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    } else {
        if {![file readable $::env(SPEF_FILE)]} {
            give_up "inputs: no file $::env(SPEF_FILE)"
        }
        read_spef $::env(SPEF_FILE)
    }
    set ::clock_tree_built 1
    read_sdc constraints/fec_tile.func.sdc
    set_propagated_clock [all_clocks]

    # Clock arrival of every flop but the SRAMs and the spare flops, whose
    # clock pins are tied low; rising edge, late analysis
    set latencies {}
    set sinks_per_net {}
    set spare_flops 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        set clocked [expr {[string is double -strict $arrival] && abs($arrival) < 1e20}]
        if {[string match spare_* [get_full_name $pin]]} {
            if {$clocked} {
                give_up "latency: the spare flop pin [get_full_name $pin] has a clock arrival"
            }
            incr spare_flops
            continue
        }
        if {!$clocked} {
            give_up "latency: no clock arrival at [get_full_name $pin]"
        }
        dict set latencies [get_full_name [get_cells -of_objects $pin]] $arrival
        dict incr sinks_per_net [get_full_name [get_nets -of_objects $pin]]
    }

    # Stop on a tile without its tree, whose latencies say nothing. The
    # tree's leaves drive about 30 flops, and a placed tile's gated clock
    # nets thousands.
    lassign [lsort -integer -decreasing -stride 2 -index 1 $sinks_per_net] widest_net widest
    if {$widest > 64} {
        give_up "latency: no clock tree, clock net $widest_net reaches $widest flops"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    puts "check_targets: $spare_flops spare flops with their clock pins tied are left out of the latencies"

    # Registers on the link paths, found from the link ports
    set senders [get_fanin -to [get_ports {link_h_out* link_v_out* link_d_out*}] -startpoints_only]
    set receivers [get_fanout -from [get_ports {link_h_in* link_v_in* link_d_in*}] -endpoints_only]
    set window [limit LATENCY_WINDOW 20.0]
    foreach group {senders receivers} {
        set offsets {}
        set seen {}
        foreach pin [set $group] {
            if {[get_property $pin is_port]} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $latencies $name] && ![dict exists $seen $name]} {
                dict set seen $name 1
                lappend offsets [expr {[dict get $latencies $name] - $mean}]
            }
        }
        if {[llength $offsets] == 0} {
            give_up "latency: no registers found behind the link ports ($group)"
        }
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        check latency_$group [expr {max(abs($low), abs($high)) <= $window}] \
            [format "%d registers at %+.1f to %+.1f ps from the mean latency of %.1f ps over %d flops (limit %g ps)" \
                [llength $offsets] $low $high $mean [dict size $latencies] $window]
    }

} else {

    # Spine and channel between the four tiles
    set limit_width [limit CHANNEL_LIMIT 12.0]
    foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            give_up "channels: no instance $name"
        }
        set box [$inst getBBox]
        dict set tiles $name [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    proc edge {tile side} {
        lindex [dict get $::tiles $tile] [lsearch {left bottom right top} $side]
    }
    set gaps [dict create \
        "spine, south" [expr {[edge u_tile1 left] - [edge u_tile0 right]}] \
        "spine, north" [expr {[edge u_tile3 left] - [edge u_tile2 right]}] \
        "channel, west" [expr {[edge u_tile2 bottom] - [edge u_tile0 top]}] \
        "channel, east" [expr {[edge u_tile3 bottom] - [edge u_tile1 top]}]]
    dict for {name width} $gaps {
        check "channels ($name)" [expr {$width > 0 && $width <= $limit_width}] [format "%.3f um (limit %g um)" $width $limit_width]
    }

    # Outline
    set aspect_low [limit ASPECT_LOW 1.0]
    set aspect_high [limit ASPECT_HIGH 1.3]
    set die [$block getDieArea]
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    set aspect [expr {$width / $height}]
    check outline [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
        [format "%.3f x %.3f um, %.3f wide over high (limits %g to %g)" $width $height $aspect $aspect_low $aspect_high]

    # Whole array: four tiles and the top's own cells
    if {![file readable $::env(TILE_FIGURES)]} {
        give_up "inputs: no file $::env(TILE_FIGURES) from the tile's run"
    }
    set figures_file [open $::env(TILE_FIGURES)]
    set tile [read $figures_file]
    close $figures_file
    foreach key {database cells slvt_cells cell_area hold_cells hold_area} {
        if {![dict exists $tile $key]} {
            give_up "inputs: $::env(TILE_FIGURES) has no $key"
        }
    }
    puts "check_targets: tile figures from [dict get $tile database]"
    set all_cells [expr {4 * [dict get $tile cells] + $counted_cells}]
    set all_slvt [expr {4 * [dict get $tile slvt_cells] + $slvt_cells}]
    set all_area [expr {4 * [dict get $tile cell_area] + $cell_area}]
    set all_hold [expr {4 * [dict get $tile hold_area] + $hold_area}]
    set all_slvt_share [expr {100.0 * $all_slvt / $all_cells}]
    check slvt_array [expr {$all_slvt_share <= $slvt_limit}] \
        [format "%.1f%% of cells (%d of %d, four tiles and the top; limit %g%%)" $all_slvt_share $all_slvt $all_cells $slvt_limit]
    set all_hold_share [expr {100.0 * $all_hold / $all_area}]
    check hold_area_array [expr {$all_hold_share < $hold_limit}] \
        [format "%.2f%% of standard-cell area (%d hold cells, %.1f of %.1f um2; limit under %g%%)" \
            $all_hold_share [expr {4 * [dict get $tile hold_cells] + $hold_cells}] $all_hold $all_area $hold_limit]
}

puts "check_targets: $level, $failures failed[expr {$estimate && $level eq "fec_tile" ? ", latencies estimated" : ""}]"
if {$failures} {
    exit 1
}
