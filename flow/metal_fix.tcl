# Fix in metal only with spare cells

set ::clock_tree_built 1
set level $::env(DESIGN_NAME)
set stage_input $::env(FIX_START)
source flow/$level/setup.tcl
source flow/held_route.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set fault [expr {[info exists ::env(FIX_FAULT)] ? $::env(FIX_FAULT) : ""}]
file mkdir $reports

# Refuse a start that is not the routed layout that the fix was written
# for. The DEF written from the database, without its comment lines, must
# match the release's sum.
set start_def $results/fix_start.def
write_def $start_def
set start_sum [lindex [exec sh -c "grep -v '^#' $start_def | md5sum"] 0]
file delete $start_def
set expected_sum [lindex [read [open $::env(FIX_START_SUM)]] 0]
if {$start_sum ne $expected_sum} {
    puts "FAIL  fix: $stage_input is not the routed $::env(FIX_START_RELEASE) $level: its DEF sums to $start_sum, the release's to $expected_sum"
    exit 1
}
puts "fix: $stage_input is the routed $::env(FIX_START_RELEASE) $level ($start_sum)"

# Record every wire, via, pin and cell of the start, fill included
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
# Metal and cut layers of a net's wires
proc net_layers {net} {
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [lsort [dict keys $layers]]
}
set start_wires [dict create]
set start_pins [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    dict set start_pins $name [net_pins $net]
    dict set start_wires $name [expr {[$net isSpecial] ? [special_shapes $net] : [wire_shapes $net]}]
}
set start_place [dict create]
foreach inst [$block getInsts] {
    dict set start_place [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "fix: [dict size $start_wires] nets and [dict size $start_place] cells recorded"

# Time the start on its own wires
read_spef -corner ss $::env(FIX_SPEF)
read_spef -corner ff $::env(FIX_SPEF)
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "fix: start worst setup %+.1f ps, worst hold %+.1f ps" $worst_setup $worst_hold]

# Find the timer's pin of a cell pin, with the brackets of its name escaped
proc timer_pin {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}
proc timer_net {name} {
    return [get_nets [string map {[ \\[ ] \\]} $name]]
}
proc net_slack {name} {
    set net [timer_net $name]
    set pins [get_pins -quiet -of_objects $net]
    set setup 1e30
    set hold 1e30
    foreach pin $pins {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
}

# Read the fix: spare lines name a kind and its pins' nets, move lines take
# a start pin to another net; a net named new:NAME is made by the fix
set edits {}
set fix_file [open $::env(FIX_EDIT)]
while {[gets $fix_file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [split [regsub -all {\s+} $line " "] " "]
    set verb [lindex $words 0]
    if {$verb eq "spare" && [llength $words] >= 4} {
        lappend edits [list spare [lindex $words 1] [lindex $words 2] [lrange $words 3 end]]
    } elseif {$verb eq "move" && [llength $words] == 3} {
        lappend edits [list move [lindex $words 1] [lindex $words 2]]
    } else {
        puts "FAIL  fix: cannot read the line '$line' of $::env(FIX_EDIT)"
        exit 1
    }
}
close $fix_file
puts "fix: [llength $edits] edits read from $::env(FIX_EDIT)"

# Free spares by kind, from the spare map of the start: a spare is free
# while its output drives nothing
set free [dict create]
set map_file [open $::env(FIX_SPARE_MAP)]
while {[gets $map_file line] >= 0} {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
        continue
    }
    set name [lindex [split $line " "] 0]
    if {![regexp {^spare_([0-9]+)_([a-z]+)$} $name -> cluster kind]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "FAIL  fix: spare $name of the map is not in the layout"
        exit 1
    }
    set busy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set busy 1
        }
    }
    if {!$busy} {
        dict lappend free $kind $inst
    }
}
close $map_file
puts "fix: free spares by kind: [dict map {kind insts} $free {llength $insts}]"

# Nets that the fix must keep clear of: clocks, ports, and nets within the
# margins of the worst setup and hold slack
proc guard_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL  fix: net $name is not in the layout"
        exit 1
    }
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
        puts "FAIL  fix: $name is a clock or supply net"
        exit 1
    }
    if {[llength [$net getBTerms]]} {
        puts "FAIL  fix: $name is a port's net"
        exit 1
    }
    lassign [net_slack $name] setup hold
    if {$setup < $::worst_setup + $::env(FIX_SETUP_MARGIN) || $hold < $::worst_hold + $::env(FIX_HOLD_MARGIN)} {
        puts [format "FAIL  fix: %s has setup slack %.1f ps and hold slack %.1f ps, within the margins of the worst" $name $setup $hold]
        exit 1
    }
}

# Place of a pin, and of the pins a spare serves
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Reconnect a pin. The layout keeps its cells and nets under dont_touch,
# which is lifted for the edit alone and set again.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set touched [$inst isDoNotTouch]
    set old [$iterm getNet]
    set old_touched [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    set net_touched [$net isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old_touched} {
        $old setDoNotTouch 0
    }
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $touched
    if {$old_touched} {
        $old setDoNotTouch 1
    }
    $net setDoNotTouch $net_touched
}

# Make the new nets, then move the start pins that the fix takes to them
set new_nets [dict create]
set changed [dict create]
set lost [dict create]
set ties [dict create]
set used_spares [dict create]
set new_pins {}
set record [open $reports/fix_edit.rpt w]
proc fix_net {target} {
    if {[string match new:* $target]} {
        if {![dict exists $::new_nets $target]} {
            dict set ::new_nets $target [odb::dbNet_create $::block [string range $target 4 end]]
        }
        return [dict get $::new_nets $target]
    }
    guard_net $target
    return [$::block findNet $target]
}
foreach edit $edits {
    if {[lindex $edit 0] ne "move"} {
        continue
    }
    lassign $edit verb pin_name target
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set pin [string range $pin_name [expr {$slash + 1}] end]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        puts "FAIL  fix: no pin $pin_name in the layout"
        exit 1
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    guard_net [$old getName]
    set net [fix_net $target]
    reconnect $iterm $net
    lappend new_pins $iterm
    dict set changed [$old getName] 1
    dict set lost [$old getName] 1
    dict set changed [$net getName] 1
    puts $record "# move $pin_name from [$old getName] to [$net getName]"
    puts "fix: $pin_name moves from [$old getName] to [$net getName]"
}
puts $record "# spare kind cluster x_um y_um pin net distance_um"

# Take each spare: of the free ones of its kind, the one with the least
# distance to the nearest pin of each net that it joins
foreach edit $edits {
    if {[lindex $edit 0] ne "spare"} {
        continue
    }
    lassign $edit verb label kind pins
    if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
        puts "FAIL  fix: no free $kind spare is left for $label"
        exit 1
    }
    set joined {}
    foreach assignment $pins {
        lassign [split $assignment =] pin target
        lappend joined [fix_net $target]
    }
    set best ""
    set best_distance 1e30
    foreach inst [dict get $free $kind] {
        lassign [pin_place [lindex [$inst getITerms] 0]] sx sy
        set distance 0
        set reached 0
        foreach net $joined {
            set nearest 1e30
            foreach iterm [$net getITerms] {
                if {[string match spare_*_tie* [[$iterm getInst] getName]]} {
                    continue
                }
                lassign [pin_place $iterm] px py
                set nearest [expr {min($nearest, abs($px - $sx) + abs($py - $sy))}]
            }
            if {$nearest < 1e30} {
                set distance [expr {$distance + $nearest}]
                incr reached
            }
        }
        if {$reached && $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts "FAIL  fix: spare $label ($kind) joins no net with a placed pin"
        exit 1
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    regexp {^spare_([0-9]+)_} [$best getName] -> cluster
    lassign [pin_place [lindex [$best getITerms] 0]] sx sy
    foreach assignment $pins net $joined {
        set pin [lindex [split $assignment =] 0]
        set iterm [$best findITerm $pin]
        if {$iterm eq "NULL"} {
            puts "FAIL  fix: [$best getName] has no pin $pin"
            exit 1
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {![string match spare_*_tie* [$old getName]]} {
                puts "FAIL  fix: [$best getName]/$pin is on [$old getName], not on a tie net"
                exit 1
            }
            dict set ties [$old getName] 1
        }
        reconnect $iterm $net
        lappend new_pins $iterm
        dict set changed [$net getName] 1
        set reach "-"
        foreach other [$net getITerms] {
            if {[$other getInst] ne $best} {
                lassign [pin_place $other] px py
                set distance [expr {(abs($px - $sx) + abs($py - $sy)) / double($dbu)}]
                if {$reach eq "-" || $distance < $reach} {
                    set reach [format %.2f $distance]
                }
            }
        }
        dict set used_spares [$best getName] $label
        puts $record [format "%s %s %s %.3f %.3f %s %s %s" [$best getName] $kind $cluster \
            [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] $pin [$net getName] $reach]
    }
    puts [format "fix: %s takes %s (%s, cluster %s), %.2f um in all from the nearest pins of the nets it joins" \
        $label [$best getName] $kind $cluster [expr {$best_distance / double($dbu)}]]
}
close $record

# Route the changed nets and the ties that lost pins, every other wire held.
# A start net that only gains pins keeps its wires, which the router loads
# and extends; one that loses pins is routed again in full, so its wires
# must lie on the layers that the fix may change. The router routes anew a
# net with wire above its top layer, so its top is the highest layer of the
# nets it extends, and the new wires are checked against the layers after.
set allowed $::env(FIX_CHANGED_LAYERS)
set routed [dict merge $changed $ties]
set extended {}
set top_layer [lindex [split $::env(FIX_ROUTE_LAYERS) -] 1]
set tech [[ord::get_db] getTech]
foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {[dict exists $start_wires $name] && ![dict exists $lost $name] && ![dict exists $ties $name]} {
        lappend extended $name
        foreach layer [net_layers $net] {
            set tech_layer [$tech findLayer $layer]
            if {[$tech_layer getType] eq "ROUTING"
                && [$tech_layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
                set top_layer $layer
            }
        }
        continue
    }
    foreach layer [net_layers $net] {
        if {$layer ni $allowed} {
            puts "FAIL  fix: $name had wires on $layer, outside the layers $allowed that the fix may change"
            exit 1
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "fix: [dict size $routed] nets to route ([dict size $changed] changed, [dict size $ties] tie nets): [lsort [dict keys $routed]]"
puts "fix: extended with their wires kept: [lsort $extended]; the router's top layer is $top_layer"
hold_others $routed

# Keep the new wires off the layers above the fix's own: block every such
# layer up to the router's top, cut layers too, but for holes around the
# start wires and vias of the nets extended, which stay as they are
proc shape_boxes {shape} {
    if {[lindex $shape 0] eq "wire"} {
        return [list [list [lindex $shape 1] {*}[lindex $shape 2]]]
    }
    set tech [[ord::get_db] getTech]
    set via [$tech findVia [lindex $shape 1]]
    if {$via eq "NULL"} {
        set via [[ord::get_db_block] findVia [lindex $shape 1]]
    }
    lassign [lrange $shape 2 3] vx vy
    return [lmap box [$via getBoxes] {
        list [[$box getTechLayer] getName] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
            [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]
    }]
}
proc free_boxes {area holes} {
    lassign $area ax0 ay0 ax1 ay1
    set cuts [list $ay0 $ay1]
    foreach hole $holes {
        lappend cuts [lindex $hole 1] [lindex $hole 3]
    }
    set cuts [lsort -integer -unique [lmap y $cuts {expr {min(max($y, $ay0), $ay1)}}]]
    set boxes {}
    foreach y0 [lrange $cuts 0 end-1] y1 [lrange $cuts 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 < $y1 && $hy1 > $y0} {
                lappend spans [list $hx0 $hx1]
            }
        }
        set x $ax0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span hx0 hx1
            if {$hx0 > $x} {
                lappend boxes [list $x $y0 [expr {min($hx0, $ax1)}] $y1]
            }
            set x [expr {max($x, $hx1)}]
        }
        if {$x < $ax1} {
            lappend boxes [list $x $y0 $ax1 $y1]
        }
    }
    return $boxes
}
set blockages {}
set route_top [lindex [split $::env(FIX_ROUTE_LAYERS) -] 1]
set bottom_route [lindex [split $::env(FIX_ROUTE_LAYERS) -] 0]
if {$top_layer ne $route_top} {
    set margin [expr {round($::env(FIX_HOLE_MARGIN) * $dbu)}]
    set holes [dict create]
    foreach name $extended {
        foreach shape [dict get $start_wires $name] {
            foreach box [shape_boxes $shape] {
                lassign $box layer x0 y0 x1 y1
                dict lappend holes $layer [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
            }
        }
    }
    set die [$block getDieArea]
    set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set above 0
    foreach layer [$tech getLayers] {
        set name [$layer getName]
        if {$name eq $route_top} {
            set above 1
            continue
        }
        if {!$above || [$layer getType] ni {ROUTING CUT}} {
            continue
        }
        set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
        foreach box [free_boxes $area $layer_holes] {
            lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
        }
        if {$name eq $top_layer} {
            break
        }
    }
    puts "fix: [llength $blockages] blockages keep the new wires under $route_top"
}
# Keep the new wires clear of the clock nets, the port nets and the nets
# within the margins of the worst slack, as the spare stage kept the
# spares, and far clear of the last clock nets of the registers whose
# arrival sets the port budgets' reference. Only wires near the fix count.
set window_margin [expr {round($::env(FIX_WINDOW) * $dbu)}]
set wx0 1e12
set wy0 1e12
set wx1 -1e12
set wy1 -1e12
foreach iterm $new_pins {
    lassign [pin_place $iterm] px py
    if {1} {
        set wx0 [expr {min($wx0, $px - $window_margin)}]
        set wy0 [expr {min($wy0, $py - $window_margin)}]
        set wx1 [expr {max($wx1, $px + $window_margin)}]
        set wy1 [expr {max($wy1, $py + $window_margin)}]
    }
}
set guarded [dict create]
foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        dict set guarded [$net getName] $::env(FIX_KEEPOUT)
    } elseif {[llength [$net getBTerms]]} {
        dict set guarded [$net getName] $::env(FIX_KEEPOUT)
    }
}
foreach pin [get_pins -quiet -of_objects [get_cells *] -filter "direction == output"] {
    if {[get_property $pin slack_max] < $worst_setup + $::env(FIX_SETUP_MARGIN)
        || [get_property $pin slack_min] < $worst_hold + $::env(FIX_HOLD_MARGIN)} {
        set sta_net [get_nets -quiet -of_objects $pin]
        if {$sta_net ne ""} {
            set name [[sta::sta_to_db_net $sta_net] getName]
            if {![dict exists $routed $name]} {
                dict set guarded $name $::env(FIX_KEEPOUT)
            }
        }
    }
}
source /opt/signoff/sdc.tcl
set offsets [dict create]
dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    dict for {pin time} $pins {
        dict lappend offsets $pin [expr {abs($time - $mean)}]
    }
}
set ranked [lmap {pin gaps} $offsets {list [tcl::mathfunc::max {*}$gaps] $pin}]
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(FIX_REFERENCE_COUNT) - 1}]] {
    set leaf [get_nets -quiet -of_objects [lindex $entry 1]]
    if {$leaf eq ""} {
        continue
    }
    dict set guarded [[sta::sta_to_db_net $leaf] getName] $::env(FIX_REFERENCE_KEEPOUT)
    foreach driver [get_pins -quiet -of_objects $leaf -filter "direction == output"] {
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            set branch [get_nets -quiet -of_objects $input]
            if {$branch ne ""} {
                dict set guarded [[sta::sta_to_db_net $branch] getName] $::env(FIX_REFERENCE_KEEPOUT)
            }
        }
    }
}
set route_levels {}
set levels_on 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq $bottom_route} {
        set levels_on 1
    }
    if {$levels_on && [$layer getType] eq "ROUTING"} {
        lappend route_levels [$layer getName]
    }
    if {[$layer getName] eq $route_top} {
        break
    }
}
set extended_boxes {}
foreach name $extended {
    foreach shape [dict get $start_wires $name] {
        lappend extended_boxes {*}[shape_boxes $shape]
    }
}
set kept_clear 0
dict for {name keepout_um} $guarded {
    set net [$block findNet $name]
    set keepout [expr {round($keepout_um * $dbu)}]
    foreach shape [dict get $start_wires $name] {
        foreach box [shape_boxes $shape] {
            lassign $box layer x0 y0 x1 y1
            if {$layer ni $route_levels || $x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1} {
                continue
            }
            set blocks_extended 0
            foreach kept $extended_boxes {
                lassign $kept kept_layer kx0 ky0 kx1 ky1
                if {$kept_layer eq $layer && $kx0 < $x1 + $keepout && $kx1 > $x0 - $keepout
                    && $ky0 < $y1 + $keepout && $ky1 > $y0 - $keepout} {
                    set blocks_extended 1
                    break
                }
            }
            if {$blocks_extended} {
                continue
            }
            lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
            incr kept_clear
        }
    }
}
puts "fix: [dict size $guarded] nets kept clear, with $kept_clear blockages on [join $route_levels {, }] near the fix"

set_routing_layers -signal $::env(FIX_ROUTE_LAYERS)
set bottom_layer [lindex [split $::env(FIX_ROUTE_LAYERS) -] 0]
set route_start [clock seconds]
global_route -congestion_report_file $reports/fix_congestion.rpt
detailed_route -output_drc $reports/fix_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Count the violations of the routed nets, and any without a blockage; the
# held wires meet the blockages, which go again below, in the rest
set violations 0
set with_blockages 0
foreach entry [lrange [split [string map {"violation type:" \x01} [read [open $reports/fix_drc.rpt]]] \x01] 1 end] {
    regexp {srcs:([^\n]*)} $entry -> sources
    set ours 0
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && [dict exists $routed $name]} {
            set ours 1
        }
    }
    if {$ours || ![string match *obstruction* $sources]} {
        incr violations
    } else {
        incr with_blockages
    }
}
puts "fix: $with_blockages violations of held wires with the blockages left aside"
if {$violations} {
    puts "FAIL  fix: the router left $violations violations, see $reports/fix_drc.rpt"
    exit 1
}
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
release_others
puts "fix: routing took [expr {[clock seconds] - $route_start}] s"

# The nets extended keep every start wire, and new wires keep to the layers
# that the fix may change
foreach name [dict keys $routed] {
    set shapes [wire_shapes [$block findNet $name]]
    set old [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : {}}]
    if {$name in $extended} {
        foreach shape $old {
            if {[lsearch -exact $shapes $shape] < 0} {
                puts "FAIL  fix: $name lost its start wire $shape"
                foreach now $shapes {
                    if {[lsearch -exact $old $now] < 0} {
                        puts "fix: new shape of $name: $now"
                    }
                }
                exit 1
            }
        }
    }
}
proc shape_layers {shape} {
    if {[lindex $shape 0] eq "wire"} {
        return [list [lindex $shape 1]]
    }
    set tech [[ord::get_db] getTech]
    set via [$tech findVia [lindex $shape 1]]
    if {$via eq "NULL"} {
        set via [[ord::get_db_block] findVia [lindex $shape 1]]
    }
    return [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
}
set changed_layers [dict create]
foreach name [dict keys $routed] {
    set shapes [wire_shapes [$block findNet $name]]
    set old [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : {}}]
    foreach shape $shapes {
        if {[lsearch -exact $old $shape] < 0} {
            foreach layer [shape_layers $shape] {
                dict set changed_layers $layer 1
                if {$layer ni $allowed} {
                    puts "FAIL  fix: $name has a new wire on $layer, outside the layers $allowed that the fix may change"
                    exit 1
                }
            }
        }
    }
    foreach shape $old {
        if {[lsearch -exact $shapes $shape] < 0} {
            foreach layer [shape_layers $shape] {
                dict set changed_layers $layer 1
            }
        }
    }
}
set changed_layers [lsort [dict keys $changed_layers]]
puts "fix: the fix changes the layers $changed_layers"

# A planted change shows the comparison below failing
if {$fault eq "wire"} {
    set victim [$block findNet [lindex [dict keys $::held_wires] 0]]
    odb::dbWire_destroy [$victim getWire]
    puts "fix: fault: removed the wires of [$victim getName]"
} elseif {$fault eq "fill"} {
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] fx fy
            $inst setLocation [expr {$fx + 54}] $fy
            puts "fix: fault: moved [$inst getName] by one site"
            break
        }
    }
}

# Refuse any change to another net's wires or pins, or to any cell
set faults 0
dict for {name shapes} $start_wires {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL  fix: net $name is gone"
        incr faults
        continue
    }
    if {[dict exists $routed $name]} {
        continue
    }
    set now [expr {[$net isSpecial] ? [special_shapes $net] : [wire_shapes $net]}]
    if {$now ne $shapes} {
        puts "FAIL  fix: the wires of $name changed"
        incr faults
    }
    if {[net_pins $net] ne [dict get $start_pins $name]} {
        puts "FAIL  fix: the pins of $name changed"
        incr faults
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_place $name]} {
        puts "FAIL  fix: cell $name was added"
        incr faults
    } elseif {$now ne [dict get $start_place $name]} {
        puts "FAIL  fix: cell $name changed from [dict get $start_place $name] to $now"
        incr faults
    }
}
if {[llength [$block getInsts]] != [dict size $start_place]} {
    puts "FAIL  fix: the layout has [llength [$block getInsts]] cells, the start [dict size $start_place]"
    incr faults
}
if {$faults} {
    puts "FAIL  fix: $faults nets or cells of the start changed"
    exit 1
}
puts "fix: PASS every other net keeps its wires, vias and pins, and every cell, fill included, its master and place"

# Report the routed nets: wire added and layers used
set report [open $reports/fix_nets.rpt w]
puts $report "# net pins wire_um_before wire_um_after layers"
set fix_layers [dict create]
proc wire_length {shapes} {
    set total 0
    foreach shape $shapes {
        if {[lindex $shape 0] eq "wire"} {
            lassign [lindex $shape 2] x0 y0 x1 y1
            set total [expr {$total + max($x1 - $x0, $y1 - $y0)}]
        }
    }
    return $total
}
foreach name [lsort [dict keys $routed]] {
    set net [$block findNet $name]
    set shapes [wire_shapes $net]
    if {![llength $shapes] && [llength [$net getITerms]] > 1} {
        puts "FAIL  fix: $name has no wires"
        exit 1
    }
    set used_layers [net_layers $net]
    foreach layer $used_layers {
        dict set fix_layers $layer 1
    }
    set before [expr {[dict exists $start_wires $name] ? [wire_length [dict get $start_wires $name]] : 0}]
    puts $report [format "%s %d %.2f %.2f %s" $name [llength [$net getITerms]] \
        [expr {$before / double($dbu)}] [expr {[wire_length $shapes] / double($dbu)}] $used_layers]
}
close $report
puts [read [open $reports/fix_nets.rpt]]
puts [read [open $reports/fix_edit.rpt]]

# Write the spare map with the spares the fix uses, and the change list
set map_in [open $::env(FIX_SPARE_MAP)]
set map_out [open $reports/spare_map.txt w]
while {[gets $map_in line] >= 0} {
    if {[string index $line 0] eq "#"} {
        puts $map_out "$line use"
        continue
    }
    set name [lindex [split $line " "] 0]
    puts $map_out "$line [expr {[dict exists $used_spares $name] ? "fix:[dict get $used_spares $name]" : "free"}]"
}
close $map_in
close $map_out
set changes [open $reports/fix_changes.txt w]
puts $changes "# Change list of the fix, start [file tail $stage_input] of $::env(FIX_START_RELEASE) ($start_sum)"
puts $changes "layers [join $changed_layers { }]"
dict for {name label} $used_spares {
    set inst [$block findInst $name]
    lassign [$inst getLocation] ix iy
    puts $changes [format "spare %s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}] $label]
}
set record_in [open $reports/fix_edit.rpt]
while {[gets $record_in line] >= 0} {
    if {[regexp {^# move (\S+) from (\S+) to (\S+)} $line -> pin from to]} {
        puts $changes "move $pin $from $to"
    } elseif {[string index $line 0] ne "#"} {
        lassign [split $line " "] name kind cluster x y pin net
        puts $changes "connect $name/$pin $net"
    }
}
close $record_in
foreach tie [lsort [dict keys $ties]] {
    puts $changes "tie $tie [llength [[$block findNet $tie] getITerms]] pins left"
}
foreach name [lsort [dict keys $routed]] {
    puts $changes "net [expr {$name in $extended ? "extended" : [dict exists $start_wires $name] ? "rerouted" : "new"}] $name"
}
close $changes
puts [read [open $reports/fix_changes.txt]]

write_db $results/5_route.odb
