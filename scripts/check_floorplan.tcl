# Floorplan and scan check of a placed level

set level $::env(LEVEL)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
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

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc box {rect} {
    list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]
}

# Edge of the die that a pin lies on
proc pin_edge {bterm die} {
    lassign [box [[lindex [$bterm getBPins] 0] getBBox]] left bottom right top
    lassign $die die_left die_bottom die_right die_top
    set distances [dict create \
        west [expr {$left - $die_left}] east [expr {$die_right - $right}] \
        south [expr {$bottom - $die_bottom}] north [expr {$die_top - $top}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    return [list $edge [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}

# Collect the cells
set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set macros {}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macros [$inst getName] $inst
        continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
check placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

# Utilization of the room that the macros leave
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set macro_area 0.0
dict for {name inst} $macros {
    lassign [box [$inst getBBox]] left bottom right top
    set macro_area [expr {$macro_area + ($right - $left) * ($top - $bottom)}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {$level eq "fec_tile"} {
    set utilization_low 44.0
    set utilization_high 54.0
} else {
    # The top's rows are mostly wiring room for the spine and the channel
    set utilization_low 10.0
    set utilization_high 60.0
}
check utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.1f%% of the free core (placed, within %.0f to %.0f%%)" $utilization $utilization_low $utilization_high]

# Keep-outs: no cell within the halo of a macro
if {$level eq "fec_tile"} {
    set halo_x 0.99
    set halo_y 0.99
} else {
    set halo_x 0.53
    set halo_y 0.26
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box [$inst getBBox]] left bottom right top
    dict for {name macro} $macros {
        lassign [box [$macro getBBox]] macro_left macro_bottom macro_right macro_top
        if {$left < $macro_right + $halo_x && $right > $macro_left - $halo_x &&
            $bottom < $macro_top + $halo_y && $top > $macro_bottom - $halo_y} {
            incr intruders
        }
    }
}
check keep_outs [expr {$intruders == 0}] "$intruders cells within $halo_x um (x) or $halo_y um (y) of a macro"

# Pin sides
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        lappend wrong "$name (no pin)"
        continue
    }
    lassign [pin_edge $bterm $die] edge x y
    if {$level eq "fec_tile"} {
        if {[string match link_v_* $name]} {
            set ok [expr {$edge eq "north" && $x - $die_left < 20.0}]
        } elseif {[string match link_* $name]} {
            set ok [expr {$edge eq "west" && $die_top - $y < 30.0}]
        } elseif {$name eq "clk"} {
            set ok [expr {$edge eq "north" && abs($x - ($die_left + $die_right) / 2) < 1.0}]
        } else {
            set ok [expr {$edge eq "west"}]
        }
    } else {
        set middle [expr {($die_left + $die_right) / 2}]
        if {[string match m_axis* $name] || [string match scan_out* $name]} {
            set ok [expr {$edge eq "north" && abs($x - $middle) < 30.0}]
        } else {
            set ok [expr {$edge eq "south" && abs($x - $middle) < 30.0}]
        }
    }
    if {!$ok} {
        lappend wrong "$name ($edge at [format %.1f $x] [format %.1f $y])"
    }
}
check pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their side [lrange $wrong 0 4]"

# Macro places and orientation
if {$level eq "fec_tile"} {
    set banks {}
    set alpha {}
    dict for {name inst} $macros {
        switch [[$inst getMaster] getName] {
            fakeram_256x64 { lappend banks $name }
            fakeram7_64x256 { lappend alpha $name }
        }
    }
    set banks [lsort -dictionary $banks]
    set expected [list [lindex $banks 0] MY [lindex $banks 1] R0 [lindex $banks 2] MY [lindex $banks 3] R0 [lindex $alpha 0] R0]
    set bad {}
    foreach {name orientation} $expected {
        set inst [dict get $macros $name]
        lassign [box [$inst getBBox]] left bottom right top
        # Pins are on the left edge in R0, so on the right edge in MY
        set pin_x [expr {$orientation eq "MY" ? $right : $left}]
        set on_outer_edge [expr {abs($bottom - $core_bottom) < 0.1 || abs($right - $core_right) < 0.1}]
        set pins_inside [expr {$pin_x > $core_left + 1.0 && $pin_x < $core_right - 1.0}]
        if {[$inst getOrient] ne $orientation || !$on_outer_edge || !$pins_inside || ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            lappend bad "$name [$inst getOrient] at [format %.1f $left] [format %.1f $bottom]"
        }
    }
    check macros [expr {[llength $banks] == 4 && [llength $alpha] == 1 && [llength $bad] == 0}] \
        "[llength $banks] banks, [llength $alpha] alpha SRAM, [llength $bad] misplaced [join $bad {, }]"
} else {
    set expected {u_tile0 {MY south west} u_tile1 {R0 south east} u_tile2 {R180 north west} u_tile3 {MX north east}}
    set bad {}
    set middle_x [expr {($die_left + $die_right) / 2}]
    set middle_y [expr {($die_bottom + $die_top) / 2}]
    foreach {name place} $expected {
        lassign $place orientation vertical horizontal
        if {![dict exists $macros $name]} {
            lappend bad "$name missing"
            continue
        }
        set inst [dict get $macros $name]
        lassign [box [$inst getBBox]] left bottom right top
        set side_ok [expr {($horizontal eq "west" ? $right <= $middle_x : $left >= $middle_x) &&
                           ($vertical eq "south" ? $top <= $middle_y : $bottom >= $middle_y)}]
        if {[$inst getOrient] ne $orientation || !$side_ok} {
            lappend bad "$name [$inst getOrient]"
        }
        dict set tile_box $name [list $left $bottom $right $top]
    }
    check macros [expr {[llength $bad] == 0}] "tiles as two mirrored pairs [join $bad {, }]"
    if {[llength $bad] == 0} {
        set spine [expr {[lindex [dict get $tile_box u_tile1] 0] - [lindex [dict get $tile_box u_tile0] 2]}]
        set channel [expr {[lindex [dict get $tile_box u_tile2] 1] - [lindex [dict get $tile_box u_tile0] 3]}]
        check channels [expr {abs($spine - 12.0) < 0.3 && abs($channel - 12.0) < 0.3}] \
            [format "spine %.2f um, channel %.2f um" $spine $channel]
    }
    set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
    check outline [expr {$aspect >= 1.0 && $aspect <= 1.3}] [format "%.1f x %.1f um, %.2f wide over high" \
        [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $aspect]
}

# Routing layers: pins and supply straps
if {$level eq "fec_tile"} {
    set signal_layers {M2 M3 M4 M5}
    set supply_layers {M1 M2 M3 M4 M5}
} else {
    set signal_layers {M2 M3 M4 M5 M6 M7}
    set supply_layers {M1 M2 M3 M4 M5 M8 M9}
}
set bad {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set allowed [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_layers : $signal_layers}]
            if {$layer ni $allowed} {
                lappend bad "[$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            set length [microns [expr {max([$shape getDX], [$shape getDY])}]]
            # Landing pads of via stacks may stand on any layer
            if {$layer ni $supply_layers && $length > 2.0} {
                lappend bad "[$net getName] strap on $layer"
            }
        }
    }
}
set setup_file [open flow/$level/setup.tcl]
regexp -line {^\s*set_routing_layers.*$} [read $setup_file] routing_setting
close $setup_file
if {$level eq "fec_tile"} {
    set setting_ok [regexp {\-signal M2-M5 -clock M2-M5} $routing_setting]
} else {
    set setting_ok [regexp {\-signal M2-M7 -clock M2-M7} $routing_setting]
}
check routing_layers [expr {[llength [lsort -unique $bad]] == 0 && $setting_ok}] \
    "[llength [lsort -unique $bad]] shapes off their layers [lrange [lsort -unique $bad] 0 4], flow setting '[string trim $routing_setting]'"

# Scan: every flop but the synchronizer's is a scan flop on a chain
if {$level eq "fec_tile"} {
    set synchronizer {}
} else {
    set synchronizer {u_reset.u_sync[./]*}
}
set synchronizer_flops {}
set stray {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        if {$synchronizer ne "" && [string match $synchronizer [$inst getName]]} {
            lappend synchronizer_flops [$inst getName]
        } else {
            lappend stray "[$inst getName] ($master)"
        }
    }
}
check scan_flops [expr {[llength $stray] == 0 && [dict size $scan_flops] > 0 && [llength $synchronizer_flops] == ($synchronizer eq "" ? 0 : 2)}] \
    "[dict size $scan_flops] scan flops, [llength $synchronizer_flops] synchronizer flops off the chains, [llength $stray] other flops [lrange $stray 0 4]"

# Loads that a net reaches through buffers and inverters, each with the
# number of inversions on the way: {kind object inversions}
proc reached_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inversions + [string match INV* $master]}]]
                }
            } else {
                lappend found [list [[$iterm getMTerm] getName] $inst $inversions]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm $inversions]
            }
        }
    }
    return $found
}

# Follow each chain from its input port through SI and QN to its output port
if {$level eq "fec_tile"} {
    set chain_bits {0 1 2 3 4 5 6 7}
} else {
    set chain_bits {32 33 34 35}
}
set lengths {}
set chain_faults {}
foreach bit $chain_bits {
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$bit\] unconnected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set ended ""
    while {$ended eq ""} {
        set loads [reached_loads $net]
        set flops [lsearch -all -inline -index 0 $loads SI]
        set ports {}
        foreach load [lsearch -all -inline -index 0 $loads port] {
            if {[string match scan_out* [[lindex $load 1] getName]]} {
                lappend ports $load
            }
        }
        if {[llength $flops] == 1 && [llength $ports] == 0} {
            lassign [lindex $flops 0] pin inst inversions
            set name [$inst getName]
            if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
                set ended "loops or leaves the scan flops at $name"
            } elseif {$inversions % 2} {
                set ended "inverts before $name"
            } else {
                dict set scan_flops $name 1
                incr length
                set net [[$inst findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set ended "stops at $name"
                }
            }
        } elseif {[llength $ports] == 1 && [llength $flops] == 0} {
            set port [[lindex $ports 0 1] getName]
            set ended [expr {$port eq "scan_out\[$bit\]" ? "ok" : "ends at $port"}]
        } elseif {[llength $flops] + [llength $ports] == 0} {
            set ended "stops after $length flops"
        } else {
            set ended "forks after $length flops"
        }
    }
    lappend lengths $length
    if {$ended ne "ok"} {
        lappend chain_faults "chain $bit $ended"
    }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
check chains [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
    "[llength $chain_bits] chains of [join $lengths {, }] flops, $unchained scan flops on no chain [join $chain_faults {; }]"

# Scan enable reaches every scan flop through buffers or inverter pairs
set enable_net [[$block findBTerm scan_en] getNet]
set enabled 0
foreach load [reached_loads $enable_net] {
    lassign $load pin inst inversions
    if {$pin eq "SE" && $inversions % 2 == 0 && [dict exists $scan_flops [$inst getName]]} {
        incr enabled
    }
}
set missing [expr {[dict size $scan_flops] - $enabled}]
check scan_enable [expr {$missing == 0}] "$enabled scan flops enabled from scan_en, $missing not"

puts "check_floorplan: $level, $failures failed"
if {$failures} {
    exit 1
}
