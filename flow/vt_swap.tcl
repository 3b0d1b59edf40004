# Threshold-voltage swap on a routed level

set ::clock_tree_built 1
set level $::env(DESIGN_NAME)
set step $::env(SWAP_STEP)
set stage_input $::env(SWAP_START)
set single_corner 1
source flow/$level/setup.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set setup_guard $::env(SETUP_GUARD)
set hold_guard $::env(HOLD_GUARD)
file mkdir $reports
puts "swap: $step of $level in mode $::env(SWAP_MODE) at $::env(SWAP_CORNER), setup guard $setup_guard ps, hold guard $hold_guard ps"

# Refuse a start that is not the routed 1.1 layout. The DEF written from
# the database, without its comment lines, must match the release's sum.
set start_def $results/swap_start_$step.$::env(SWAP_MODE).$::env(SWAP_CORNER).def
write_def $start_def
set start_sum [lindex [exec sh -c "grep -v '^#' $start_def | md5sum"] 0]
file delete $start_def
set expected_sum [lindex [read [open $::env(SWAP_START_SUM)]] 0]
if {$start_sum ne $expected_sum} {
    puts "FAIL  swap: $stage_input is not the routed 1.1 $level: its DEF sums to $start_sum, the release's to $expected_sum"
    exit 1
}
puts "swap: $stage_input is the routed 1.1 $level ($start_sum)"

# Read the extracted wires. Each session loads one corner, as sign-off
# does, since the port budgets' reference pin is chosen over the corners
# that a session holds.
read_spef $::env(SWAP_SPEF)

# Find the clock network: every cell between the clock port and the
# registers' and macros' clock pins, clock gates and the H-tree included
set clock_cells [dict create]
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
            continue
        }
        if {[dict exists $clock_cells [$inst getName]]} {
            continue
        }
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    incr clock_nets
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![dict exists $clock_cells [[$iterm getInst] getName]]} {
            puts "FAIL  swap: [[$iterm getInst] getName] drives the clock net [$net getName] but is not on the clock's path"
            exit 1
        }
    }
}
puts "swap: [dict size $clock_cells] cells on the clock network, $clock_nets clock nets"

# Sort the standard cells into those the swap may change and those it
# keeps. Registers keep their masters, because a register of another
# flavour loads its clock leaf differently (0.476 fF at the SLVT scan flop's
# clock pin, 0.448 fF at the RVT one), which moves the arrival of every
# register on that leaf and the reference of the port budgets with it.
proc flavour_of {master_name} {
    if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master_name -> family flavour]} {
        return [list $family $flavour]
    }
    return {}
}
set kept [dict create]
set candidates {}
set flavour_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set variant [flavour_of $master_name]
    if {[[$inst getMaster] getType] eq "BLOCK" || $variant eq {}} {
        dict incr kept "macros"
        continue
    }
    lassign $variant family flavour
    if {[regexp {^(TAPCELL|TIEHI|TIELO|FILLER|DECAP)} $master_name] || [[$inst getMaster] getType] ne "CORE"} {
        dict incr kept "taps, ties, fill and decap"
        continue
    }
    dict incr flavour_count $flavour
    if {[dict exists $clock_cells $name]} {
        dict incr kept "clock network"
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        dict incr kept "registers"
    } elseif {$flavour eq "R"} {
        dict incr kept "already RVT"
    } else {
        lappend candidates $name
    }
}
puts "swap: cells by flavour at the start: [dict get $flavour_count SL] SLVT, [dict get $flavour_count L] LVT, [dict get $flavour_count R] RVT"
dict for {reason count} $kept {
    puts "swap: kept, $reason: $count"
}
puts "swap: [llength $candidates] SLVT and LVT cells may be swapped"

# Lift the flow's list of cells kept out of repair, which names the scan
# flops; a swap keeps each cell's function, size and pins
unset_dont_use [get_lib_cells *]

# Map instance names to the timer's objects
set sta_cells [dict create]
foreach cell [get_cells *] {
    dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
}

# Worst setup and hold slack through a cell, over its signal pins
proc pin_slacks {pins} {
    set slacks {}
    foreach pin $pins {
        lappend slacks [get_property $pin slack_max] [get_property $pin slack_min]
    }
    return $slacks
}
proc cell_pins {cell} {
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] in {input output}} {
            lappend pins $pin
        }
    }
    return $pins
}
proc worst_setup {cell} {
    set worst 1e30
    foreach pin [cell_pins $cell] {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Pins whose paths a swap can change: the cell's own, and the drivers of
# its input nets, whose load changes with the new cell's pin capacitance
proc checked_pins {cell} {
    set pins [cell_pins $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            lappend pins $driver
        }
    }
    return [lsort -unique $pins]
}

# Count the endpoints close to failing at SS
proc near_endpoints {label} {
    global reports step
    set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set counts {}
    foreach margin {25 50} {
        set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
        lappend counts [llength $ends]
    }
    puts [format "swap: %s: worst setup %+.1f ps, worst hold %+.1f ps, endpoints within 25 ps %d, within 50 ps %d" \
        $label $worst_setup $worst_hold {*}$counts]
    return [list $worst_setup $worst_hold {*}$counts]
}

# Tabulate the cells of each flavour by their setup slack
proc slack_table {label} {
    global block sta_cells
    set bins [dict create]
    foreach inst [$block getInsts] {
        set variant [flavour_of [[$inst getMaster] getName]]
        if {$variant eq {} || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
            continue
        }
        set flavour [lindex $variant 1]
        set slack [worst_setup [dict get $sta_cells [$inst getName]]]
        dict incr bins "$flavour cells"
        foreach margin {25 50 100} {
            if {$slack > $margin} {
                dict incr bins "$flavour above $margin"
            }
        }
        if {$slack >= 1e29} {
            dict incr bins "$flavour unconstrained"
        }
    }
    puts "swap: $label: cells by flavour and setup slack at SS"
    puts [format "swap:   %-6s %7s %9s %9s %10s %14s" flavour cells "> 25 ps" "> 50 ps" "> 100 ps" unconstrained]
    foreach flavour {SL L R} {
        set row [list $flavour]
        foreach key {cells "above 25" "above 50" "above 100" unconstrained} {
            lappend row [expr {[dict exists $bins "$flavour $key"] ? [dict get $bins "$flavour $key"] : 0}]
        }
        puts [format "swap:   %-6s %7d %9d %9d %10d %14d" {*}$row]
    }
}

# Swap one cell to a flavour, and back
# The top's port buffers and its scan_en and test_mode trees are marked
# do-not-touch so that repair keeps them. A swap keeps them too, so the mark
# is lifted for the swap alone.
proc swap_to {name flavour} {
    global sta_cells block
    set inst [$block findInst $name]
    lassign [flavour_of [[$inst getMaster] getName]] family
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [dict get $sta_cells $name] ${family}_ASAP7_75t_$flavour
    $inst setDoNotTouch $kept
}

# A swap stands if every checked pin keeps the guard, or loses nothing
proc swap_holds {before after {margin 0}} {
    global setup_guard hold_guard
    foreach {setup_before hold_before} $before {setup_after hold_after} $after {
        if {$setup_after < $setup_guard + $margin && $setup_after < $setup_before - 0.01} {
            return 0
        }
        if {$hold_after < $hold_guard + $margin && $hold_after < $hold_before - 0.01} {
            return 0
        }
    }
    return 1
}

# Read and write a list of swaps: instance, start master, new master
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
proc write_swaps {file swaps} {
    set handle [open $file w]
    foreach swap $swaps {
        puts $handle [list {*}$swap]
    }
    close $handle
}

# Apply a list to the start, refusing a cell whose master differs
proc apply_swaps {swaps} {
    global block
    foreach swap $swaps {
        lassign $swap name from to
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
            puts "FAIL  swap: $name is not a $from in the start layout"
            exit 1
        }
        swap_to $name [lindex [flavour_of $to] 1]
    }
}

# Record each swapped cell's slacks before and after, and keep those that
# hold; return the swaps that did not
proc failing_swaps {swaps before} {
    global sta_cells
    set failing {}
    foreach swap $swaps {
        set name [lindex $swap 0]
        set after [pin_slacks [checked_pins [dict get $sta_cells $name]]]
        if {![swap_holds [dict get $before $name] $after]} {
            if {[llength $failing] < 5} {
                puts "swap:   [lindex $swap 0] ([lindex $swap 2]): [lmap p [checked_pins [dict get $sta_cells $name]] {get_full_name $p}] from [dict get $before $name] to $after"
            }
            lappend failing $swap
        }
    }
    return $failing
}
proc slacks_of {swaps} {
    global sta_cells
    set slacks [dict create]
    foreach swap $swaps {
        set name [lindex $swap 0]
        dict set slacks $name [pin_slacks [checked_pins [dict get $sta_cells $name]]]
    }
    return $slacks
}
proc undo_swaps {swaps} {
    foreach swap $swaps {
        lassign $swap name from
        swap_to $name [lindex [flavour_of $from] 1]
    }
}

set start_figures [near_endpoints "start"]
set session $step.$::env(SWAP_MODE).$::env(SWAP_CORNER)
set figures_file [open $reports/swap_$session.figures w]
puts $figures_file [list start {*}$start_figures]

if {$step eq "decide"} {
    slack_table "start"

    # Move SLVT cells to LVT first, which saves most leakage for the least
    # delay, then LVT cells to RVT, each pass from the most slack down. Each
    # swap keeps 1 ps above the guards, since later swaps and a full update
    # move slacks by a fraction of that.
    set start_slacks [dict create]
    foreach name $candidates {
        dict set start_slacks $name [pin_slacks [checked_pins [dict get $sta_cells $name]]]
    }
    set originals [dict create]
    foreach {from to} {SL L L R} {
        set order {}
        foreach name $candidates {
            set inst [$block findInst $name]
            if {[lindex [flavour_of [[$inst getMaster] getName]] 1] ne $from} {
                continue
            }
            set slack [worst_setup [dict get $sta_cells $name]]
            if {$slack >= $setup_guard} {
                lappend order [list $name $slack]
            }
        }
        set order [lsort -real -decreasing -index 1 $order]
        set moved 0
        foreach entry $order {
            set name [lindex $entry 0]
            set master [[[$block findInst $name] getMaster] getName]
            set pins [checked_pins [dict get $sta_cells $name]]
            if {![dict exists $originals $name]} {
                dict set originals $name $master
            }
            swap_to $name $to
            if {[swap_holds [dict get $start_slacks $name] [pin_slacks $pins] 1.0]} {
                incr moved
            } else {
                swap_to $name $from
            }
        }
        puts "swap: $from to $to: [llength $order] cells with $setup_guard ps of slack tried, $moved swapped"
    }
    set swaps {}
    dict for {name master} $originals {
        set now [[[$block findInst $name] getMaster] getName]
        if {$now ne $master} {
            lappend swaps [list $name $master $now]
        }
    }

    # Undo swaps that later swaps or the clock pins' new loads pushed past
    # the guard, against the slacks of the start, until none is left
    set round 0
    while {1} {
        set failing [failing_swaps $swaps $start_slacks]
        puts "swap: check round [incr round]: [llength $failing] swaps lose slack past the guard"
        if {![llength $failing]} {
            break
        }
        undo_swaps $failing
        set swaps [lmap swap $swaps {expr {$swap in $failing ? [continue] : $swap}}]
    }
    write_swaps $::env(SWAP_OUT) $swaps
    slack_table "after the swap"
} elseif {$step eq "check"} {

    # Time the list in this mode and corner, and drop what fails here
    set swaps [read_swaps $::env(SWAP_IN)]
    set start_slacks [slacks_of $swaps]
    apply_swaps $swaps
    set failing [failing_swaps $swaps $start_slacks]
    puts "swap: [llength $failing] of [llength $swaps] swaps lose slack past the guard in this mode"
    foreach swap $failing {
        puts "swap:   dropped [lindex $swap 0] ([lindex $swap 1] to [lindex $swap 2])"
    }
    undo_swaps $failing
    set swaps [lmap swap $swaps {expr {$swap in $failing ? [continue] : $swap}}]
    write_swaps $::env(SWAP_OUT) $swaps
} elseif {$step eq "write"} {
    set swaps [read_swaps $::env(SWAP_IN)]
    apply_swaps $swaps
} else {
    puts "FAIL  swap: unknown step $step"
    exit 1
}

# Count the swaps by flavour
set moves [dict create]
foreach swap $swaps {
    dict incr moves "[lindex [flavour_of [lindex $swap 1]] 1] to [lindex [flavour_of [lindex $swap 2]] 1]"
}
dict for {move count} $moves {
    puts "swap: $move: $count cells"
}
set end_figures [near_endpoints "after [llength $swaps] swaps"]
puts $figures_file [list swapped [llength $swaps] {*}$end_figures]
close $figures_file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/swap_${session}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/swap_${session}_hold.rpt

# Write the swapped layout, and extract it again to show that no wire changed
if {$step eq "write"} {
    write_db $results/6_final.odb
    write_def $results/6_final.def
    write_verilog $results/6_final.v
    write_sdc $results/6_final.sdc
    if {$level eq "fec_tile"} {
        set latency_file [open $results/6_final_latency.txt w]
        puts $latency_file [format %.1f [mean_clock_arrival clk]]
        close $latency_file
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $results/6_final.spef
}
puts "swap: $step done"
