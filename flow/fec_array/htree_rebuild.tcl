# Array H-tree rebuild

set stage_input [expr {[info exists ::env(HTREE_DATABASE)] ? $::env(HTREE_DATABASE) : "$::env(RESULTS_DIR)/3_place.odb"}]
source flow/fec_array/setup.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set report_file $reports/htree.rpt
set report [open $report_file w]
fconfigure $report -buffering line
set failures 0

# Print a line and keep it in the report
proc note {line} {
    global report
    puts $line
    puts $report $line
}

proc check {name ok detail} {
    global failures
    if {$ok} {
        note "PASS  $name: $detail"
    } else {
        note "FAIL  $name: $detail"
        incr failures
    }
}

proc microns {value} {
    format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

note "htree_rebuild: input $stage_input"

# Take out a tree that is already there and put its loads back on the
# clock port's net. Every buffer of the tree and of its delay chains is
# named htree_*, and its output net after it.
set clock_net [[$block findBTerm clk] getNet]
set old_buffers {}
foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]]} {
        lappend old_buffers $inst
    }
}
set old_nets 0
foreach inst $old_buffers {
    $inst setDoNotTouch 0
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {![string match htree_* [[$iterm getInst] getName]]} {
            $iterm disconnect
            $iterm connect $clock_net
        }
    }
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
        incr old_nets
    }
}
note "htree_rebuild: removed [llength $old_buffers] buffers and $old_nets nets of an earlier tree, [llength [$clock_net getITerms]] pins back on [$clock_net getName]"

# Lay the tree and its wire rules, or report why the floorplan is refused
if {[catch {source flow/fec_array/htree.tcl} message]} {
    check floorplan 0 $message
    close $report
    exit 1
}
check floorplan 1 "symmetric, tree laid"
source tools/hooks/htree_routing.tcl

# Write the tree as built: buffers with master, place and orientation, then
# each net of the tree with its pins
proc tree_dump {} {
    global block
    set lines {}
    foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
        if {![string match htree_* $name]} {
            continue
        }
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        lappend lines "buffer [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient] [$inst getPlacementStatus]"
    }
    set clock_net [[$block findBTerm clk] getNet]
    foreach net [concat [list $clock_net] [lmap name [lsort [lmap net [$block getNets] {$net getName}]] {
            expr {[string match htree_*_clk $name] ? [$block findNet $name] : [continue]}}]] {
        set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
        lappend lines "net [$net getName] [llength $pins] pins: [join $pins { }]"
    }
    return $lines
}
set dump_file [open $reports/htree_tree.txt w]
puts $dump_file [join [tree_dump] "\n"]
close $dump_file
note "htree_rebuild: buffers and nets of the tree in $reports/htree_tree.txt"

# Legalize the cells under the tree's buffers, which are firm and stay
set tree_before [tree_dump]
detailed_placement
check_placement -verbose
if {[tree_dump] ne $tree_before} {
    error "htree_rebuild: legalizing moved a buffer of the tree"
}

# Route the tree's nets alone. Every other signal net is marked special,
# which the routers pass by, until the tree's wires are extracted.
set tree_nets [list $clock_net]
foreach name {htree_trunk_clk htree_center_clk htree_tap_west_clk htree_tap_east_clk} {
    lappend tree_nets [$block findNet $name]
}
set hidden {}
foreach net [$block getNets] {
    if {[lsearch -exact $tree_nets $net] < 0 && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        $net setSpecial
        lappend hidden $net
    }
}
note "htree_rebuild: routing [join [lmap net $tree_nets {$net getName}] {, }], [llength $hidden] other nets held back"
global_route
detailed_route -output_drc $reports/htree_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Stop unless every net of the tree is routed and nothing else is
foreach net $tree_nets {
    if {[$net getWire] eq "NULL"} {
        error "htree_rebuild: [$net getName] has no wire after routing"
    }
}
set stray 0
foreach net $hidden {
    if {[$net getWire] ne "NULL"} {
        incr stray
    }
}
if {$stray} {
    error "htree_rebuild: the router also wired $stray nets outside the tree"
}

# Extract the tree's wires and read them into both corners
source tools/hooks/htree_extract.tcl
set tree_spef $reports/htree.spef
write_spef -nets [lmap net $tree_nets {$net getName}] $tree_spef
foreach net $hidden {
    $net clearSpecial
}
read_spef -corner ss $tree_spef
read_spef -corner ff $tree_spef

# Check the route and the wires, time the tree and measure its symmetry
set tree_drc $reports/htree_drc.rpt
source flow/fec_array/htree_measure.tcl

note "htree_rebuild: $failures failed"
close $report
if {$failures} {
    exit 1
}
