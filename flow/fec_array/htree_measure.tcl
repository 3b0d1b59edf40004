# H-tree figures

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set tree_names {htree_trunk_clk htree_center_clk htree_tap_west_clk htree_tap_east_clk}
set tree_names [linsert $tree_names 0 [[[$block findBTerm clk] getNet] getName]]

# Count the router's violations on the tree's nets in the report that the
# caller names in tree_drc. The caller also gives the procs note, check and
# microns, and has read the wires of tree_spef into both corners.
set drc_file [open $tree_drc]
set violations 0
set sources 0
set on_tree 0
set others {}
foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr violations
    } elseif {[regexp {^\s*srcs:(.*)$} $line match names]} {
        incr sources
        if {[llength [lmap name $names {expr {[string range $name 4 end] in $tree_names ? $name : [continue]}}]]} {
            incr on_tree
        } elseif {[string trim $names] ni $others} {
            lappend others [string trim $names]
        }
    }
}
close $drc_file
if {$sources != $violations} {
    error "htree_measure: $violations violations but $sources source lines in $tree_drc"
}
check tree_route [expr {$on_tree == 0}] \
    "$on_tree of the router's violations on the tree's nets, [expr {$violations - $on_tree}] elsewhere ([join [lrange $others 0 2] {, }])"

# Check that the resistors of each tree net in tree_spef join all its pins
set spef_file [open $tree_spef]
set name_map {}
set section ""
set spef_nets {}
while {[gets $spef_file line] >= 0} {
    if {[regexp {^\*([A-Z_]+)\M ?(\S*)} $line match keyword first]} {
        if {$keyword eq "D_NET"} {
            set net_name [expr {[dict exists $name_map $first] ? [dict get $name_map $first] : $first}]
            set pins {}
            set links {}
        } elseif {$keyword eq "END" && $net_name in $tree_names} {
            dict set spef_nets $net_name [list $pins $links]
        } elseif {$keyword in {P I}} {
            lappend pins $first
            continue
        }
        set section $keyword
    } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+) (\S+)$} $line match key value]} {
        dict set name_map $key $value
    } elseif {$section eq "RES" && $net_name in $tree_names && [regexp {^\d+ (\S+) (\S+) } $line match from to]} {
        dict lappend links $from $to
        dict lappend links $to $from
    }
}
close $spef_file
foreach name $tree_names {
    if {![dict exists $spef_nets $name]} {
        check ${name}_wires 0 "no extracted wires in $tree_spef"
        continue
    }
    lassign [dict get $spef_nets $name] pins links
    set net [$block findNet $name]
    set expected [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set reached [list [lindex $pins 0]]
    set queue $reached
    while {[llength $queue]} {
        set queue [lassign $queue node]
        foreach next [expr {[dict exists $links $node] ? [dict get $links $node] : {}}] {
            if {$next ni $reached} {
                lappend reached $next
                lappend queue $next
            }
        }
    }
    set missed {}
    foreach pin $pins {
        if {$pin ni $reached} {
            lassign [split $pin :] owner terminal
            lappend missed [expr {[dict exists $name_map $owner] ? [dict get $name_map $owner] : $owner}]:$terminal
        }
    }
    check ${name}_wires [expr {[llength $pins] == $expected && [llength $missed] == 0}] \
        [string trimright "[llength $pins] of $expected pins in the extracted wires, [llength $missed] cut off [lrange $missed 0 3]"]
}

# Time the clock through the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Late rise arrival of the clock at a pin in a corner
proc late_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
        error "htree_measure: no rise arrival at $pin in $corner"
    }
    return $late
}

# Report tap arrivals, spread and insertion delay in each corner
set tap_limit 15.0
foreach corner {ss ff} {
    set arrivals [lmap tile $tiles {late_arrival $tile/clk $corner}]
    foreach tile $tiles arrival $arrivals {
        note [format "      %s tap %s/clk %.1f ps" $corner $tile $arrival]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set spread [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
    note [format "htree_measure: %s insertion delay to the taps %.1f ps, spread %.1f ps" $corner $latest $spread]
    if {$corner eq "ss"} {
        check tap_spread [expr {$spread <= $tap_limit}] [format "%.1f ps at SS (limit %g ps)" $spread $tap_limit]
    }
}

# Find the spine and the bar from the tiles' clock pins
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
lassign [centre [[$block findInst u_tile0] findITerm clk]] west_pin_x south_pin_y
lassign [centre [[$block findInst u_tile3] findITerm clk]] east_pin_x north_pin_y
set spine_x [expr {($west_pin_x + $east_pin_x) / 2.0}]
set bar_y [expr {($south_pin_y + $north_pin_y) / 2.0}]

# Check the buffers. The two taps share a master and a row and mirror each
# other about the spine. Each is snapped down to a site from its point, so
# the mirror may be off by up to two sites.
set west [$block findInst htree_tap_west]
set east [$block findInst htree_tap_east]
lassign [centre $west] west_x west_y
lassign [centre $east] east_x east_y
set offset [expr {abs($west_x + $east_x - 2.0 * $spine_x)}]
check tap_buffers [expr {[$west getMaster] eq [$east getMaster] && $west_y == $east_y && $offset < 2 * $site_width}] \
    [format "%s and %s at y %s um, mirror off by %s um about the spine at x %s um" \
        [[$west getMaster] getName] [[$east getMaster] getName] [microns $west_y] [microns $offset] [microns $spine_x]]
foreach name {htree_trunk htree_center htree_own htree_gates} {
    set inst [$block findInst $name]
    lassign [centre $inst] x y
    set offset [expr {abs($x - $spine_x)}]
    check ${name}_buffer [expr {[$inst getMaster] eq [$west getMaster] && $offset < $site_width}] \
        [format "%s, %s um off the spine" [[$inst getMaster] getName] [microns $offset]]
}

# Drawn wire of a net on each side of a line, along the long side of its
# shapes, vias left out
proc wire_sides {net axis at} {
    set below 0
    set above 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        if {$width >= $height} {
            set low [$shape xMin]
            set high [$shape xMax]
        } else {
            set low [$shape yMin]
            set high [$shape yMax]
        }
        if {($width >= $height) == ($axis eq "x")} {
            set below [expr {$below + max(0, min($high, $at) - $low)}]
            set above [expr {$above + max(0, $high - max($low, $at))}]
        } elseif {($axis eq "x" ? [$shape xMax] : [$shape yMax]) <= $at} {
            set below [expr {$below + $high - $low}]
        } else {
            set above [expr {$above + $high - $low}]
        }
    }
    list $below $above
}

# Report the length of every wire of the tree
note "htree_measure: wire lengths [join [lmap name $tree_names {
    string cat $name { } [microns [tcl::mathop::+ {*}[wire_sides [$block findNet $name] x $spine_x]]] { um}}] {, }]"

# Check the wires: the two tap nets, the bar's halves and each tap's legs.
# Mirrored wires may differ by 1 um.
set wire_limit [ord::microns_to_dbu 1.0]
set west_net [$block findNet htree_tap_west_clk]
set east_net [$block findNet htree_tap_east_clk]
set west_length [tcl::mathop::+ {*}[wire_sides $west_net x $spine_x]]
set east_length [tcl::mathop::+ {*}[wire_sides $east_net x $spine_x]]
check tap_wires [expr {abs($west_length - $east_length) <= $wire_limit}] \
    "htree_tap_west_clk [microns $west_length] um, htree_tap_east_clk [microns $east_length] um"
lassign [wire_sides [$block findNet htree_center_clk] x $spine_x] bar_west bar_east
check bar_wire [expr {abs($bar_west - $bar_east) <= $wire_limit}] \
    "htree_center_clk [microns $bar_west] um west and [microns $bar_east] um east of the spine"
foreach net [list $west_net $east_net] {
    lassign [wire_sides $net y $bar_y] south north
    check [$net getName]_legs [expr {abs($south - $north) <= $wire_limit}] \
        "[microns $south] um south and [microns $north] um north of the bar"
}
