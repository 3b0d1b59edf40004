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

# Find the tiles, placed and of one master
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set tile_insts {}
foreach name $tiles {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "htree: no tile $name in the floorplan"
    }
    if {![$inst isPlaced]} {
        error "htree: tile $name is not placed"
    }
    dict set tile_insts $name $inst
}
set tile_master [[dict get $tile_insts u_tile0] getMaster]
foreach name $tiles {
    set master [[dict get $tile_insts $name] getMaster]
    if {$master ne $tile_master} {
        error "htree: $name is a [$master getName] and u_tile0 a [$tile_master getName], so the tiles cannot mirror each other"
    }
}

# Check that the orientations mirror each other in pairs: u_tile1 is
# u_tile0 flipped about the spine, and the north tiles are the south ones
# flipped about the channel. Tiles turned by a quarter are refused.
set flip_about_spine {R0 MY MY R0 MX R180 R180 MX}
set flip_about_channel {R0 MX MX R0 MY R180 R180 MY}
set orients {}
foreach name $tiles {
    set orient [[dict get $tile_insts $name] getOrient]
    if {![dict exists $flip_about_spine $orient]} {
        error "htree: $name stands in $orient, and only R0, MY, MX and R180 can mirror"
    }
    dict set orients $name $orient
}
foreach {name partner flips axis} {
    u_tile1 u_tile0 flip_about_spine spine
    u_tile3 u_tile2 flip_about_spine spine
    u_tile2 u_tile0 flip_about_channel channel
    u_tile3 u_tile1 flip_about_channel channel
} {
    set expected [dict get [set $flips] [dict get $orients $partner]]
    if {[dict get $orients $name] ne $expected} {
        error "htree: $name stands in [dict get $orients $name], not in $expected, the mirror of $partner ([dict get $orients $partner]) about the $axis"
    }
}

# Find the tiles' clock pins
proc clock_pin_center {inst} {
    set box [[$inst findITerm clk] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set taps {}
foreach name $tiles {
    dict set taps $name [clock_pin_center [dict get $tile_insts $name]]
}

# The floorplan must be symmetric: west and east pins share their x, south
# and north pins their y, and the pairs lie within a site of the die's middle.
# The taps' buffers then mirror each other to within two sites.
lassign [dict get $taps u_tile0] west_x south_y
lassign [dict get $taps u_tile3] east_x north_y
foreach {name x y} [list u_tile1 $east_x $south_y u_tile2 $west_x $north_y] {
    if {[dict get $taps $name] ne [list $x $y]} {
        lassign [dict get $taps $name] pin_x pin_y
        error "htree: $name clock pin at [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y] um, not at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um, the mirror of the other tiles' pins about the spine and the channel"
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

# Collect what a buffer of the tree may not overlap: the tiles and other
# macros, cells that placement may not move, and hard blockages
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIXED LOCKED FIRM COVER}} {
        lappend fixed_boxes [list [$inst getName] [$inst getBBox]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend fixed_boxes [list "a placement blockage" [$blockage getBBox]]
    }
}

# Make a buffer of the tree and its output net, named after it with _clk,
# and stop if its place is taken
proc tree_buffer {name input x y} {
    global block buffer_master fixed_boxes
    set inst [odb::dbInst_create $block $buffer_master $name]
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    place_centred $inst $x $y
    set box [$inst getBBox]
    foreach taken $fixed_boxes {
        lassign $taken owner other
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "htree: no free row for $name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um, $owner is there"
        }
    }
    lappend fixed_boxes [list $name $box]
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
