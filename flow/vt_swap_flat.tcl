# Flat check of a level's threshold-voltage swaps

set level $::env(DESIGN_NAME)
set mode $::env(SWAP_MODE)
set setup_guard $::env(SETUP_GUARD)
set hold_guard $::env(HOLD_GUARD)
puts "swap: flat check of the swaps of $level in mode $mode at $::env(SWAP_CORNER), setup guard $setup_guard ps, hold guard $hold_guard ps"

# Load one corner, as sign-off does, then both netlists linked flat
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
set_thread_count $::env(THREADS)
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ARRAY_NETLIST)
link_design fec_array
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
read_spef $::env(ARRAY_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/fec_array.$mode.sdc
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells *]

# Read the list: instance, start master, new master
proc read_swaps {file} {
    set swaps {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 3} {
            puts "FAIL  swap: unparsed line in $file: $line"
            exit 1
        }
        lappend swaps $line
    }
    close $handle
    return $swaps
}
set swaps [read_swaps $::env(SWAP_LIST)]

# Each swap of the tile stands for one cell in each of the four copies
proc copies {name} {
    global level tiles
    if {$level eq "fec_tile"} {
        return [lmap tile $tiles {string cat $tile / $name}]
    }
    return [list $name]
}
set flat_cells [dict create]
foreach cell [get_cells -hierarchical *] {
    dict set flat_cells [string map {\\ {}} [get_full_name $cell]] $cell
}
proc cell_of {path} {
    global flat_cells
    set key [string map {\\ {}} $path]
    if {![dict exists $flat_cells $key]} {
        puts "FAIL  swap: no cell $path in the flat netlist"
        exit 1
    }
    return [dict get $flat_cells $key]
}

# Pins whose paths a swap can change, as in the level's own check
proc checked_pins {cell} {
    set pins [get_pins -of_objects $cell -filter "direction == input || direction == output"]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            lappend pins $driver
        }
    }
    return [lsort -unique $pins]
}
proc pin_slacks {pins} {
    set slacks {}
    foreach pin $pins {
        lappend slacks [get_property $pin slack_max] [get_property $pin slack_min]
    }
    return $slacks
}
proc swap_holds {before after} {
    global setup_guard hold_guard
    foreach {setup_before hold_before} $before {setup_after hold_after} $after {
        if {$setup_after < $setup_guard && $setup_after < $setup_before - 0.01} {
            return 0
        }
        if {$hold_after < $hold_guard && $hold_after < $hold_before - 0.01} {
            return 0
        }
    }
    return 1
}
proc set_master {swap index} {
    foreach path [copies [lindex $swap 0]] {
        replace_cell [cell_of $path] [lindex $swap $index]
    }
}

# Link paths between tiles, and their worst slack
proc worst_link {side} {
    global tiles
    set worst 1e30
    foreach tile $tiles {
        foreach path [find_timing_paths -path_delay $side -through [get_pins $tile/link_*_in*] -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# Record the start, apply every swap, then undo those that lose slack
# past the guards flat, until none is left
set start [dict create]
foreach swap $swaps {
    foreach path [copies [lindex $swap 0]] {
        dict set start $path [pin_slacks [checked_pins [cell_of $path]]]
    }
}
set report [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "swap: flat start: worst setup %+.1f ps, worst hold %+.1f ps" {*}$report]
set link_start [dict create max [worst_link max] min [worst_link min]]
foreach swap $swaps {
    set_master $swap 2
}
set round 0
while {1} {
    set failing {}
    foreach swap $swaps {
        foreach path [copies [lindex $swap 0]] {
            if {![swap_holds [dict get $start $path] [pin_slacks [checked_pins [cell_of $path]]]]} {
                lappend failing $swap
                break
            }
        }
    }
    puts "swap: flat round [incr round]: [llength $failing] of [llength $swaps] swaps lose slack past the guard"
    foreach swap [lrange $failing 0 4] {
        puts "swap:   dropped [lindex $swap 0] ([lindex $swap 1] to [lindex $swap 2])"
    }
    if {![llength $failing]} {
        break
    }
    foreach swap $failing {
        set_master $swap 1
    }
    set swaps [lmap swap $swaps {expr {$swap in $failing ? [continue] : $swap}}]
}

# Hold the links between tiles to their worst slack of the start, within
# the 0.1 ps to which it is reported. Take the worst link path below it,
# undo the swap of its slowest swapped cell, and repeat until none is left.
set swap_of [dict create]
foreach swap $swaps {
    foreach path [copies [lindex $swap 0]] {
        dict set swap_of [string map {\\ {}} $path] $swap
    }
}
set round 0
while {1} {
    # Read the worst link path of each side from its report, and take the
    # first that lies below the start
    set worst_slack {}
    foreach side {max min} {
        with_output_to_variable text {
            report_checks -path_delay $side -through [get_pins u_tile*/link_*_in*] -digits 3
        }
        if {![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
            puts "FAIL  swap: no slack in the report of the worst link path ($side)"
            exit 1
        }
        if {$slack < [dict get $link_start $side] - 0.1} {
            set worst_slack $slack
            break
        }
    }
    if {$worst_slack eq {}} {
        break
    }

    # Undo the swap of the path's slowest swapped cell, or else those of the
    # loads of its cells
    set failing {}
    set slowest -1
    set loads {}
    foreach {line delay name} [regexp -all -inline -line {^\s*([-\d.]+)\s+[-\d.]+ [v^] (\S+)/\w+ \(\S+\)$} $text] {
        set cell [get_cells -quiet $name]
        if {$cell eq ""} {
            continue
        }
        set own [string map {\\ {}} [get_full_name $cell]]
        if {[dict exists $swap_of $own] && $delay > $slowest} {
            set slowest $delay
            set failing [list [dict get $swap_of $own]]
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output]] {
                set load_name [string map {\\ {}} [get_full_name [get_cells -of_objects $load]]]
                if {[dict exists $swap_of $load_name]} {
                    lappend loads [dict get $swap_of $load_name]
                }
            }
        }
    }
    if {![llength $failing]} {
        set failing $loads
    }
    set failing [lsort -unique $failing]
    incr round
    if {![llength $failing]} {
        puts [format "FAIL  swap: the worst link path, at %+.3f ps against %+.3f ps at the start, has no swapped cell on it or its loads" $worst_slack [dict get $link_start $side]]
        exit 1
    }
    foreach swap $failing {
        set_master $swap 1
        foreach path [copies [lindex $swap 0]] {
            dict unset swap_of [string map {\\ {}} $path]
        }
    }
    set swaps [lmap swap $swaps {expr {$swap in $failing ? [continue] : $swap}}]
}
puts "swap: links: $round paths mended"
puts [format "swap: links: worst setup %+.1f ps, worst hold %+.1f ps, at the start %+.1f ps and %+.1f ps" \
    [worst_link max] [worst_link min] [dict get $link_start max] [dict get $link_start min]]

set report [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "swap: flat after [llength $swaps] swaps: worst setup %+.1f ps, worst hold %+.1f ps" {*}$report]

# Write the swaps that stand
set handle [open $::env(SWAP_OUT) w]
foreach swap $swaps {
    puts $handle [list {*}$swap]
}
close $handle
puts "swap: flat check done"
