# Tile ECO: new extrinsic cone on the routed 1.0 layout

set ::clock_tree_built 1
set stage_input $::env(ECO_START)
source flow/fec_tile/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
file mkdir $::env(REPORTS_DIR)

# Refuse a start that is not the 1.0 layout. The DEF written from the
# database, without its comment lines, must match the release's sum.
set start_def $::env(RESULTS_DIR)/eco_start.def
write_def $start_def
set start_sum [lindex [exec sh -c "grep -v '^#' $start_def | md5sum"] 0]
set expected_sum [lindex [read [open $::env(ECO_START_SUM)]] 0]
if {$start_sum ne $expected_sum} {
    puts "FAIL  eco: $::env(ECO_START) is not the 1.0 layout: its DEF sums to $start_sum, the release's to $expected_sum"
    exit 1
}
puts "eco: $::env(ECO_START) is the 1.0 layout ($start_sum)"

# Keep the start placement of every cell but the fill
proc is_fill {inst} {
    return [string match FILLER* [[$inst getMaster] getName]]
}
set start_place [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        dict set start_place [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
puts "eco: [dict size $start_place] placed cells besides fill at the start"

# Track the edits for the router from here on
global_route -start_incremental

# Read the new cone
source $::env(ECO_CONE)
puts "eco: new cone of [llength $cone_cells] cells for [llength $cone_endpoints] registers"

# Find the driver of a net: an output pin, an input port, or nothing
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_combinational {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![$master isSequential]}]
}

# Walk back from the endpoints' D pins to registers, macros and ports
set endpoint_pins {}
foreach endpoint $cone_endpoints {
    set inst [$block findInst [lindex $endpoint 0]]
    if {$inst eq "NULL"} {
        puts "FAIL  eco: no register [lindex $endpoint 0] in the start layout"
        exit 1
    }
    lappend endpoint_pins [$inst findITerm D]
}
set old_cone [dict create]
set queue {}
foreach iterm $endpoint_pins {
    lappend queue [$iterm getNet]
}
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set driver [net_driver $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    if {![is_combinational $inst] || [dict exists $old_cone [$inst getName]]} {
        continue
    }
    dict set old_cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}

# Keep cone cells that also drive logic outside the cone
set endpoint_names {}
foreach iterm $endpoint_pins {
    lappend endpoint_names "[[$iterm getInst] getName]/D"
}
set removed $old_cone
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $removed {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set outside [expr {[llength [$net getBTerms]] > 0}]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set load_name [[$load getInst] getName]
                if {![dict exists $removed $load_name] && [lsearch -exact $endpoint_names "$load_name/[[$load getMTerm] getName]"] < 0} {
                    set outside 1
                }
            }
            if {$outside} {
                dict unset removed $name
                set changed 1
                break
            }
        }
    }
}
puts "eco: old cone of [dict size $old_cone] cells, [dict size $removed] of them used only by the cone"

# Note every net whose pins change, to route it again
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

# Remove the old cone and its nets
set cone_box [list 1e12 1e12 -1e12 -1e12]
foreach iterm $endpoint_pins {
    touch [$iterm getNet]
    $iterm disconnect
}
set dead_nets {}
dict for {name inst} $removed {
    set box [$inst getBBox]
    set cone_box [list [expr {min([lindex $cone_box 0], [$box xMin])}] [expr {min([lindex $cone_box 1], [$box yMin])}] \
                      [expr {max([lindex $cone_box 2], [$box xMax])}] [expr {max([lindex $cone_box 3], [$box yMax])}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            touch $net
            lappend dead_nets $net
        }
    }
    odb::dbInst_destroy $inst
}
set removed_nets 0
foreach net [lsort -unique $dead_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "eco: removed [dict size $removed] cells and $removed_nets nets inside [lmap value $cone_box {expr {$value / 1000.0}}] um"

# Build the new cone
set new_insts [dict create]
foreach cell $cone_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        puts "FAIL  eco: no master $master_name"
        exit 1
    }
    dict set new_insts $name [odb::dbInst_create $block $master $prefix$name]
}

# Connect a pin to a net of the cone, a register's output or a port
proc edge_net {kind source source_pin} {
    global block prefix
    switch $kind {
        net {
            set net [$block findNet $prefix$source]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $prefix$source]
            }
            return $net
        }
        register {
            set register [$block findInst $source]
            if {$register eq "NULL"} {
                puts "FAIL  eco: no register $source in the start layout"
                exit 1
            }
            set iterm [$register findITerm $source_pin]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block "${prefix}[string map {. _ [ _ ] _ $ _} $source]_$source_pin"]
            }
            return [$iterm getNet]
        }
        port {
            return [[$block findBTerm $source] getNet]
        }
    }
}

foreach connection $cone_pins {
    lassign $connection name pin kind source source_pin
    set net [edge_net $kind $source $source_pin]
    touch $net
    [[dict get $new_insts $name] findITerm $pin] connect $net
}
foreach connection $cone_endpoints {
    lassign $connection name pin kind source source_pin
    set net [edge_net $kind $source $source_pin]
    touch $net
    [[$block findInst $name] findITerm $pin] connect $net
}
global_connect

# Start each new cell at the mean of its neighbours, the registers fixed
set centre_x [expr {([lindex $cone_box 0] + [lindex $cone_box 2]) / 2}]
set centre_y [expr {([lindex $cone_box 1] + [lindex $cone_box 3]) / 2}]
set position [dict create]
dict for {name inst} $new_insts {
    dict set position [$inst getName] [list $centre_x $centre_y]
}
proc inst_position {inst} {
    global position
    if {[dict exists $position [$inst getName]]} {
        return [dict get $position [$inst getName]]
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set round 0} {$round < 40} {incr round} {
    dict for {name inst} $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst} {
                    lassign [inst_position $other_inst] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
dict for {name inst} $new_insts {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Hold every cell of the start layout, so that only the new cells are
# placed, sized and buffered
proc hold_others {} {
    global block start_place held_status
    set held_status [dict create]
    dict for {name start} $start_place {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            dict set held_status $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
}
proc release_others {} {
    global block held_status
    dict for {name status} $held_status {
        [$block findInst $name] setPlacementStatus $status
    }
}

remove_fillers
dict for {name start} $start_place {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![string match $prefix* [$net getName]] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
    }
}
hold_others
detailed_placement
release_others

# Repair the new cone on estimated wires
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
hold_others
detailed_placement
release_others
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Name the new cells and the nets on their pins
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_place [$inst getName]] && ![is_fill $inst]} {
        lappend added $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                touch [$iterm getNet]
            }
        }
    }
}

# Refuse a result that moved, resized or removed a cell outside the cone.
# ECO_FAULT=move or remove plants such a change, to show the refusal.
set fault [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]
set victim [$block findInst [lindex [dict keys $start_place] 0]]
if {$fault eq "move"} {
    lassign [$victim getLocation] x y
    $victim setLocation [expr {$x + 54}] $y
    puts "eco: fault: moved [$victim getName] by one site"
} elseif {$fault eq "remove"} {
    puts "eco: fault: removed [$victim getName]"
    $victim setDoNotTouch 0
    foreach iterm [$victim getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $victim
}
set outside_changes 0
dict for {name start} $start_place {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![dict exists $removed $name]} {
            puts "FAIL  eco: $name was removed, and it lies outside the cone"
            incr outside_changes
        }
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne $start} {
        puts "FAIL  eco: $name changed from $start to $now"
        incr outside_changes
    }
}
if {$outside_changes} {
    puts "FAIL  eco: $outside_changes cells outside the cone changed"
    exit 1
}

# Route the nets whose pins changed, and only those
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

# Fill the rows and join the fillers to the supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Report the change
set report [open $::env(REPORTS_DIR)/eco.rpt w]
puts $report "start layout sum   $start_sum"
puts $report "old cone cells     [dict size $old_cone]"
puts $report "cells removed      [dict size $removed]"
puts $report "new cone cells     [llength $cone_cells]"
puts $report "cells added        [llength $added]"
puts $report "nets with changed pins [dict size $touched]"
close $report
puts [read [open $::env(REPORTS_DIR)/eco.rpt]]

# List the removed and added cells, and the nets routed again
foreach {file names} [list eco_removed.txt [dict keys $removed] eco_added.txt [lmap inst $added {$inst getName}] \
                          eco_nets.txt [dict keys $touched]] {
    set list_file [open $::env(REPORTS_DIR)/$file w]
    puts $list_file [join [lsort $names] \n]
    close $list_file
}

# Write the routed database for the final stage
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
