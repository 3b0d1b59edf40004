# Top clock H-tree

# The tree is laid out from the tiles' clock pins: a trunk up the spine from
# the clk pin, a bar along the channel on M6, and one tap at each end of the
# bar, which feeds the two tiles above and below it on M7. Every buffer of a
# level is the same cell, and the two taps sit at mirrored places.
set htree_buffer BUFx12f_ASAP7_75t_SL
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $htree_buffer]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the tiles' clock pins
proc clock_pin_center {inst} {
    set box [[$inst findITerm clk] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set taps {}
foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "htree: no tile $name"
    }
    dict set taps $name [clock_pin_center $inst]
}

# The floorplan must be symmetric: west and east pins share their x, south
# and north pins their y, and the pairs lie within a site of the die's middle.
# The taps' buffers then mirror each other to within a site.
lassign [dict get $taps u_tile0] west_x south_y
lassign [dict get $taps u_tile3] east_x north_y
foreach {name x y} [list u_tile1 $east_x $south_y u_tile2 $west_x $north_y] {
    if {[dict get $taps $name] ne [list $x $y]} {
        error "htree: $name clock pin at [dict get $taps $name], not at $x $y"
    }
}
set die [$block getDieArea]
set center_x [expr {($west_x + $east_x) / 2}]
if {abs(2 * $center_x - [$die xMin] - [$die xMax]) > 2 * $site_width} {
    error "htree: tile clock pins are not mirrored about the die's middle"
}
set center_y [expr {($south_y + $north_y) / 2}]
puts "htree: taps at x = [ord::dbu_to_microns $west_x] and [ord::dbu_to_microns $east_x] um, bar at y = [ord::dbu_to_microns $center_y] um"

# Place a buffer centred on a point, in the row that holds the point
proc place_centred {inst x y} {
    global block site_width
    set width [[$inst getMaster] getWidth]
    set left [expr {$x - $width / 2}]
    set left [expr {$left - $left % $site_width}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $left >= [$box xMin] && $left + $width <= [$box xMax]} {
            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "htree: no row for [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# Make a buffer of the tree and its output net, named after it with _clk
proc tree_buffer {name input x y} {
    global block buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    place_centred $inst $x $y
    return $net
}

# Take the loads off the clk port's net
set clock_net [[$block findBTerm clk] getNet]
set loads [$clock_net getITerms]

# Lay the trunk, the bar and the two taps, each buffer centred on its point
set trunk_y [expr {[$die yMin] + [ord::microns_to_dbu 2.0]}]
set trunk_net [tree_buffer htree_trunk $clock_net $center_x $trunk_y]
set bar_net [tree_buffer htree_center $trunk_net $center_x $center_y]
set west_net [tree_buffer htree_tap_west $bar_net $west_x $center_y]
set east_net [tree_buffer htree_tap_east $bar_net $east_x $center_y]

# Branch the top's own registers off the trunk beside the centre buffer,
# one branch for the registers on the free clock and one for the clock
# gates, so that each can be delayed to the tiles' latency on its own
set own_y [expr {$center_y - [ord::microns_to_dbu 2.16]}]
set own_net [tree_buffer htree_own $trunk_net $center_x $own_y]
set gates_y [expr {$center_y + [ord::microns_to_dbu 2.16]}]
set gates_net [tree_buffer htree_gates $trunk_net $center_x $gates_y]

# Move every load: tiles to their tap, clock gates to their branch, the rest
# to the own branch
foreach load $loads {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    $load disconnect
    if {$master eq "fec_tile"} {
        set tap [expr {[lindex [dict get $taps [$inst getName]] 0] == $west_x ? $west_net : $east_net}]
        $load connect $tap
    } elseif {[string match ICG* $master]} {
        $load connect $gates_net
    } else {
        $load connect $own_net
    }
}
foreach net [list $trunk_net $bar_net $west_net $east_net] {
    puts "htree: [$net getName] drives [llength [$net getITerms]] pins"
}
puts "htree: [llength [$own_net getITerms]] pins on the own branch, [llength [$gates_net getITerms]] on the gates' branch"

# Keep the tree as it is laid through repair
foreach name {htree_trunk htree_center htree_tap_west htree_tap_east} {
    set_dont_touch [get_cells $name]
}
set_dont_touch [get_nets {htree_trunk_clk htree_center_clk htree_tap_west_clk htree_tap_east_clk}]
global_connect
