# Spare cells on a routed level

set ::clock_tree_built 1
set level $::env(DESIGN_NAME)
set stage_input $::env(SPARE_START)
source flow/$level/setup.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set fault [expr {[info exists ::env(SPARE_FAULT)] ? $::env(SPARE_FAULT) : ""}]
file mkdir $reports

# Refuse a start that is not the routed 1.2 layout. The DEF written from
# the database, without its comment lines, must match the release's sum.
set start_def $results/spare_start.def
write_def $start_def
set start_sum [lindex [exec sh -c "grep -v '^#' $start_def | md5sum"] 0]
file delete $start_def
set expected_sum [lindex [read [open $::env(SPARE_START_SUM)]] 0]
if {$start_sum ne $expected_sum} {
    puts "FAIL  spares: $stage_input is not the routed 1.2 $level: its DEF sums to $start_sum, the release's to $expected_sum"
    exit 1
}
puts "spares: $stage_input is the routed 1.2 $level ($start_sum)"

# Record every wire, via and placement of the start
source flow/held_route.tcl
proc is_fill {inst} {
    return [string match FILLER* [[$inst getMaster] getName]]
}
set start_wires [dict create]
set start_nets [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    dict set start_nets $name [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    if {[$net isSpecial]} {
        dict set start_wires $name [special_shapes $net]
    } else {
        dict set start_wires $name [wire_shapes $net]
    }
}
set start_place [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        dict set start_place [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
puts "spares: [dict size $start_wires] nets and [dict size $start_place] cells besides fill recorded"

# Find the nets that the spares must keep clear of: the clock network, and
# every net within the margins of the worst setup and hold slack at SS and FF
read_spef -corner ss $::env(SPARE_SPEF)
read_spef -corner ff $::env(SPARE_SPEF)
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_margin $::env(SPARE_SETUP_MARGIN)
set hold_margin $::env(SPARE_HOLD_MARGIN)
puts [format "spares: worst setup %+.1f ps, worst hold %+.1f ps; nets within %s and %s ps of them are kept clear" \
    $worst_setup $worst_hold $setup_margin $hold_margin]
set guarded [dict create]
set guarded_kinds [dict create clock 0 setup 0 hold 0 port 0]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        dict set guarded [$net getName] clock
        dict incr guarded_kinds clock
    } elseif {[llength [$net getBTerms]]} {
        dict set guarded [$net getName] port
        dict incr guarded_kinds port
    }
}
foreach pin [get_pins -quiet -of_objects [get_cells *] -filter "direction == output"] {
    set setup_slack [get_property $pin slack_max]
    set hold_slack [get_property $pin slack_min]
    if {$setup_slack < $worst_setup + $setup_margin} {
        set kind setup
    } elseif {$hold_slack < $worst_hold + $hold_margin} {
        set kind hold
    } else {
        continue
    }
    set sta_net [get_nets -quiet -of_objects $pin]
    if {$sta_net eq ""} {
        continue
    }
    set name [[sta::sta_to_db_net $sta_net] getName]
    if {![dict exists $guarded $name]} {
        dict set guarded $name $kind
        dict incr guarded_kinds $kind
    }
}
foreach pattern $::env(SPARE_GUARDED_NETS) {
    foreach sta_net [get_nets -quiet $pattern] {
        set name [[sta::sta_to_db_net $sta_net] getName]
        if {![dict exists $guarded $name]} {
            dict set guarded $name named
            dict incr guarded_kinds named
        }
    }
}
puts "spares: nets kept clear: [dict size $guarded] ($guarded_kinds)"

# The port budgets count from the register whose clock arrival lies nearest
# the mean, so a change of hundredths of a picosecond on a clock branch there
# can move that reference, and every port's slack with it, by picoseconds.
# Keep the spares far from the last two clock nets of the registers nearest
# the mean.
source /opt/signoff/sdc.tcl
set offsets [dict create]
dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    dict for {pin time} $pins {
        dict lappend offsets $pin [expr {abs($time - $mean)}]
    }
}
set ranked [lmap {pin gaps} $offsets {list [tcl::mathfunc::max {*}$gaps] $pin}]
set reference_nets [dict create]
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(SPARE_REFERENCE_COUNT) - 1}]] {
    set leaf [get_nets -quiet -of_objects [lindex $entry 1]]
    if {$leaf eq ""} {
        continue
    }
    dict set reference_nets [[sta::sta_to_db_net $leaf] getName] 1
    foreach driver [get_pins -quiet -of_objects $leaf -filter "direction == output"] {
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            set branch [get_nets -quiet -of_objects $input]
            if {$branch ne ""} {
                dict set reference_nets [[sta::sta_to_db_net $branch] getName] 1
            }
        }
    }
}
puts [format "spares: %d registers lie within %.3f ps of the mean clock arrival; their %d last clock nets are kept %s um clear" \
    $::env(SPARE_REFERENCE_COUNT) [lindex [lsort -real -index 0 $ranked] [expr {$::env(SPARE_REFERENCE_COUNT) - 1}] 0] \
    [dict size $reference_nets] $::env(SPARE_REFERENCE_KEEPOUT)]

# Rows and their occupied spans. Fill counts as free; the keep-out around
# guarded wires and pins counts as occupied.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set row_base [lindex $rows 0 0]
set occupied [dict create]
set fills [dict create]
set rows_at [dict create]
for {set index 0} {$index < [llength $rows]} {incr index} {
    dict lappend rows_at [lindex $rows $index 0] $index
}
proc rows_spanning {ylo yhi} {
    global rows_at row_height row_base
    set found {}
    set first [expr {$ylo - (($ylo - $row_base) % $row_height) - $row_height}]
    for {set y $first} {$y < $yhi} {incr y $row_height} {
        if {[dict exists $rows_at $y] && $y + $row_height > $ylo} {
            lappend found {*}[dict get $rows_at $y]
        }
    }
    return $found
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach index [rows_spanning [$box yMin] [$box yMax]] {
        if {[is_fill $inst]} {
            dict lappend fills $index [list [$box xMin] [$box xMax] [$inst getName]]
        } else {
            dict lappend occupied $index [list [$box xMin] [$box xMax]]
        }
    }
}
set keepout [expr {round($::env(SPARE_KEEPOUT) * $dbu)}]
set keepout_layers $::env(SPARE_KEEPOUT_LAYERS)
set blocked_spans 0
dict for {name kind} $guarded {
    set net [$block findNet $name]
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq "wire" && [lindex $shape 1] ni $keepout_layers} {
            continue
        }
        lassign [lindex $shape end] xlo ylo xhi yhi
        foreach index [rows_spanning [expr {$ylo - $keepout}] [expr {$yhi + $keepout}]] {
            dict lappend occupied $index [list [expr {$xlo - $keepout}] [expr {$xhi + $keepout}]]
            incr blocked_spans
        }
    }
}
set reference_keepout [expr {round($::env(SPARE_REFERENCE_KEEPOUT) * $dbu)}]
dict for {name _} $reference_nets {
    foreach shape [wire_shapes [$block findNet $name]] {
        lassign [lindex $shape end] xlo ylo xhi yhi
        foreach index [rows_spanning [expr {$ylo - $reference_keepout}] [expr {$yhi + $reference_keepout}]] {
            dict lappend occupied $index [list [expr {$xlo - $reference_keepout}] [expr {$xhi + $reference_keepout}]]
            incr blocked_spans
        }
    }
}
puts "spares: $blocked_spans row spans kept clear around guarded wires"

# Keep the spares off every wire and via on the lowest layers, so that the
# router can reach their pins
set clear_layers $::env(SPARE_CLEAR_LAYERS)
set clear_margin [expr {round($::env(SPARE_CLEAR_MARGIN) * $dbu)}]
set covered_spans 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $guarded [$net getName]]} {
        continue
    }
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 1] ni $clear_layers} {
            continue
        }
        lassign [lindex $shape end] xlo ylo xhi yhi
        foreach index [rows_spanning $ylo $yhi] {
            dict lappend occupied $index [list [expr {$xlo - $clear_margin}] [expr {$xhi + $clear_margin}]]
            incr covered_spans
        }
    }
}
puts "spares: $covered_spans row spans under wires and vias on $clear_layers"

# Place one cell as close to a point as the free spans allow
proc free_spot {width x y} {
    global rows occupied row_height row_base rows_at
    set best {}
    set best_cost 1e30
    set centre_y [expr {$y - (($y - $row_base) % $row_height)}]
    for {set reach 0} {$reach < 120} {incr reach} {
        set candidates {}
        foreach level [lsort -unique [list [expr {$centre_y - $reach * $row_height}] [expr {$centre_y + $reach * $row_height}]]] {
            if {[dict exists $rows_at $level]} {
                lappend candidates {*}[dict get $rows_at $level]
            }
        }
        foreach index $candidates {
            lassign [lindex $rows $index] rylo ryhi rxlo rxhi orient step
            set row_cost [expr {abs(($rylo + $ryhi) / 2 - $y)}]
            if {$row_cost >= $best_cost} {
                continue
            }
            set spans [expr {[dict exists $occupied $index] ? [lsort -integer -index 0 [dict get $occupied $index]] : {}}]
            set gap_start $rxlo
            foreach span [concat $spans [list [list $rxhi $rxhi]]] {
                lassign $span slo shi
                set gap_end [expr {min($slo, $rxhi)}]
                if {$gap_end - $gap_start >= $width} {
                    set want [expr {$x - $width / 2}]
                    set want [expr {max($gap_start, min($want, $gap_end - $width))}]
                    set site [expr {$rxlo + int(ceil(double($want - $rxlo) / $step)) * $step}]
                    if {$site + $width > $gap_end} {
                        set site [expr {$rxlo + int(floor(double($want - $rxlo) / $step)) * $step}]
                    }
                    if {$site >= $gap_start && $site + $width <= $gap_end} {
                        set cost [expr {abs($site + $width / 2 - $x) + $row_cost}]
                        if {$cost < $best_cost} {
                            set best_cost $cost
                            set best [list $index $site]
                        }
                    }
                }
                set gap_start [expr {max($gap_start, $shi)}]
            }
        }
        if {$best ne {} && $reach * $row_height > $best_cost} {
            break
        }
    }
    return $best
}

# Cluster centres on the level's grid; a centre inside a macro moves just
# outside its nearest edge, or is dropped
set grid_x [lmap value $::env(SPARE_GRID_X) {expr {round($value * $dbu)}}]
set grid_y [lmap value $::env(SPARE_GRID_Y) {expr {round($value * $dbu)}}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc inside_macro {x y} {
    global macros
    foreach box $macros {
        lassign $box xlo ylo xhi yhi
        if {$x > $xlo && $x < $xhi && $y > $ylo && $y < $yhi} {
            return $box
        }
    }
    return {}
}
set core [$block getCoreArea]
proc beside_macro {x y box} {
    global core dbu
    lassign $box xlo ylo xhi yhi
    set step $dbu
    set best {}
    set best_distance 1e30
    foreach point [list [list [expr {$xlo - $step}] $y] [list [expr {$xhi + $step}] $y] \
                        [list $x [expr {$ylo - $step}]] [list $x [expr {$yhi + $step}]]] {
        lassign $point px py
        if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax] || [inside_macro $px $py] ne {}} {
            continue
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $point
        }
    }
    return $best
}
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)]
set centres {}
set dropped 0
set moved 0
foreach y $grid_y {
    foreach x $grid_x {
        set box [inside_macro $x $y]
        if {$box ne {} && $::env(SPARE_IN_MACROS) eq "move"} {
            set point [beside_macro $x $y $box]
            if {$point ne {}} {
                lappend centres $point
                incr moved
                continue
            }
        }
        if {$box ne {}} {
            incr dropped
            continue
        }
        lappend centres [list $x $y]
    }
}
puts "spares: [llength $centres] cluster centres, $moved moved out of macros, $dropped inside macros dropped"

# Take the spares into the rows. Each group of a cluster sits in one run of
# free sites with its tie cell in the middle, so that its tie net stays on
# the cells it ties.
proc place_cell {master name index site} {
    global block rows fills removed_fill
    lassign [lindex $rows $index] rylo ryhi rxlo rxhi orient
    set width [$master getWidth]
    if {[dict exists $fills $index]} {
        set kept {}
        foreach fill [dict get $fills $index] {
            lassign $fill flo fhi fname
            if {$flo < $site + $width && $fhi > $site} {
                odb::dbInst_destroy [$block findInst $fname]
                incr removed_fill
            } else {
                lappend kept $fill
            }
        }
        dict set fills $index $kept
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $site $rylo
    $inst setPlacementStatus PLACED
    return $inst
}
set groups {}
foreach group [split $::env(SPARE_CLUSTER) |] {
    set members {}
    foreach kind $group {
        lassign [split $kind :] label master_name
        lappend members [list $label [[ord::get_db] findMaster $master_name]]
    }
    set middle [expr {[llength $members] / 2}]
    lappend groups [linsert $members $middle [list tie $tie_master]]
}
set added {}
set tie_nets {}
set removed_fill 0
set cluster 0
set flop_mode $::env(SPARE_FLOPS)
foreach centre $centres {
    lassign $centre x y
    for {set group 0} {$group < [llength $groups]} {incr group} {
        set members [lindex $groups $group]
        set width 0
        foreach member $members {
            incr width [[lindex $member 1] getWidth]
        }
        set spot [free_spot $width $x $y]
        if {$spot eq {}} {
            puts "FAIL  spares: no room for group $group of cluster $cluster near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
            exit 1
        }
        lassign $spot index site
        dict lappend occupied $index [list $site [expr {$site + $width}]]
        set net [odb::dbNet_create $block spare_${cluster}_tie$group]
        lappend tie_nets $net
        foreach member $members {
            lassign $member label master
            set name [expr {$label eq "tie" ? "spare_${cluster}_tielo$group" : "spare_${cluster}_$label"}]
            set inst [place_cell $master $name $index $site]
            incr site [$master getWidth]
            lappend added $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$label eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $net
                } elseif {$label ne "tie" && [$mterm getIoType] eq "INPUT"} {
                    if {[$mterm getSigType] eq "CLOCK" && $flop_mode eq "clocked"} {
                        continue
                    }
                    $iterm connect $net
                }
            }
        }
    }
    incr cluster
}
puts "spares: $cluster clusters of [llength $groups] groups, [llength $added] cells with their ties, $removed_fill fill cells taken out"

# Join the spare flops to the nearest clock leaf when they are clock sinks
set joined_clocks [dict create]
if {$flop_mode eq "clocked"} {
    foreach inst $added {
        set clock_pin ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock_pin $iterm
            }
        }
        if {$clock_pin eq ""} {
            continue
        }
        lassign [$inst getLocation] sx sy
        set best ""
        set best_distance 1e30
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [string match spare_* [$net getName]]} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [[[$iterm getInst] getMaster] isSequential]} {
                    lassign [[$iterm getInst] getLocation] cx cy
                    set distance [expr {abs($cx - $sx) + abs($cy - $sy)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $net
                    }
                }
            }
        }
        $clock_pin connect $best
        dict set joined_clocks [$best getName] 1
    }
    puts "spares: spare flops join [dict size $joined_clocks] clock nets"
}

# Fill the rest of each row again and join the supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "FAIL  spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            exit 1
        }
    }
}
check_placement -verbose

# Hold every other net: its wires become fixed special shapes while the
# router runs, and are put back unchanged afterwards
set routed [dict create]
foreach net $tie_nets {
    dict set routed [$net getName] 1
}
foreach name [dict keys $joined_clocks] {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    dict set routed $name 1
}
hold_others $routed
puts "spares: [llength $::held] nets held, [dict size $routed] nets to route"

# Route the new nets alone
set route_seconds [route_alone $::env(SPARE_ROUTE_LAYERS) $reports/spare]
puts "spares: routing took $route_seconds s"
release_others

# A planted change to one held wire shows the comparison below failing
if {$fault eq "wire"} {
    set victim [$block findNet [lindex [dict keys $::held_wires] 0]]
    odb::dbWire_destroy [$victim getWire]
    puts "spares: fault: removed the wires of [$victim getName]"
}

# Refuse any change to a start net's wires or pins but the joined clocks',
# and to any start cell
set changed 0
dict for {name shapes} $start_wires {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL  spares: net $name is gone"
        incr changed
        continue
    }
    if {[dict exists $joined_clocks $name]} {
        continue
    }
    set now [expr {[$net isSpecial] ? [special_shapes $net] : [wire_shapes $net]}]
    if {$now ne $shapes} {
        puts "FAIL  spares: the wires of $name changed"
        incr changed
    }
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![$net isSpecial] && $pins ne [dict get $start_nets $name]} {
        puts "FAIL  spares: the pins of $name changed"
        incr changed
    }
}
dict for {name start} $start_place {
    set inst [$block findInst $name]
    set now [expr {$inst eq "NULL" ? "removed" : [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}]
    if {$now ne $start} {
        puts "FAIL  spares: cell $name changed from $start to $now"
        incr changed
    }
}
if {$changed} {
    puts "FAIL  spares: $changed nets or cells of the start changed"
    exit 1
}
puts "spares: PASS every start net keeps its wires and vias, every start cell its master and place"

# Report the spares and their ties
set unrouted 0
set tie_layers [dict create]
foreach net $tie_nets {
    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
        puts "FAIL  spares: [$net getName] has no wires"
        incr unrouted
    }
    foreach shape $shapes {
        dict incr tie_layers [lindex $shape 1]
    }
}
if {$unrouted} {
    exit 1
}
puts "spares: tie nets use [dict keys $tie_layers]"
set report [open $reports/spares.rpt w]
puts $report "start layout sum    $start_sum"
puts $report "clusters            $cluster"
puts $report "spare cells         [expr {[llength $added] - [llength $tie_nets]}]"
puts $report "tie cells           [llength $tie_nets]"
puts $report "tie nets            [llength $tie_nets]"
puts $report "clock nets joined   [dict size $joined_clocks]"
puts $report "fill taken out      $removed_fill"
puts $report "tie layers          [lsort [dict keys $tie_layers]]"
puts $report "nets kept clear     [dict size $guarded]"
close $report
set map [open $reports/spare_map.txt w]
puts $map "# instance master x_um y_um orient tie_net"
foreach inst $added {
    lassign [$inst getLocation] ix iy
    set tie ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [string match spare_*_tie* [[$iterm getNet] getName]]} {
            set tie [[$iterm getNet] getName]
        }
    }
    puts $map [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}] [$inst getOrient] $tie]
}
close $map
set nets_file [open $reports/spare_nets.txt w]
puts $nets_file [join [lsort [dict keys $routed]] \n]
close $nets_file
puts [read [open $reports/spares.rpt]]

write_db $results/5_route.odb
