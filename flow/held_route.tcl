# Routing of a few nets with every other wire held

# Wires and vias of a net, in the order of its wire
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [$shape getBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via [$via getName] {*}[$shape getViaXY] $corners]
        } else {
            lappend shapes [list wire [[$shape getTechLayer] getName] $corners]
        }
    }
    return $shapes
}
# Shapes of a special net
proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box [$sbox getBox]
            set layer [expr {[$sbox isVia] ? "via" : [[$sbox getTechLayer] getName]}]
            lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}
# Turn every net that is not to be routed into a special net whose wires are
# fixed shapes, and keep its own wire aside unchanged
proc hold_others {routed} {
    set block [ord::get_db_block]
    set ::held {}
    set ::held_wires [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            set iterator [odb::dbWireShapeItr]
            set shape [odb::dbShape]
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] vx vy
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via $vx $vy NONE
                } else {
                    set box [$shape getBox]
                    odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
            }
            $wire detach
            dict set ::held_wires [$net getName] $wire
        }
        $net setSpecial
        lappend ::held $net
    }
}

# Route the nets left regular on the given layers; refuse any violation
proc route_alone {layers prefix} {
    set_routing_layers -signal $layers
    lassign [split $layers -] bottom_layer top_layer
    set start [clock seconds]
    global_route -congestion_report_file ${prefix}_congestion.rpt
    detailed_route -output_drc ${prefix}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set seconds [expr {[clock seconds] - $start}]
    set violations [llength [regexp -all -inline -line {^violation type} [read [open ${prefix}_drc.rpt]]]]
    if {$violations} {
        puts "FAIL  the router left $violations violations, see ${prefix}_drc.rpt"
        exit 1
    }
    return $seconds
}

# Give the held nets their own wires back
proc release_others {} {
    foreach net $::held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[dict exists $::held_wires [$net getName]]} {
            [dict get $::held_wires [$net getName]] attach $net
        }
    }
}
