# Array floorplan

source flow/fec_array/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Tile size from its abstract
set tile_master [$db findMaster fec_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

# Two mirrored pairs beside a spine and a channel, with a south band for
# input and control and a north band for output. The west tiles stand
# 0.018 um in from the edge and the channel is 11.856 um high, so that the
# pins of every mirrored copy fall on the top's M3 and M4 tracks.
set west_x 0.018
set spine 11.97
set channel 11.856
set south_band 10.8
set north_band 8.1
set die_width [expr {2 * ($west_x + $tile_width) + $spine}]
set die_height [expr {$south_band + 2 * $tile_height + $channel + $north_band}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um"

# Route the top on M2 to M7. The H-tree and the buses over the tiles take M6
# and M7, and the grid takes M8 and M9.
set_routing_layers -signal M2-M7 -clock M2-M7

# Place the tiles: u_tile1 is the drawn copy, the others its mirrors
set east_x [expr {$west_x + $tile_width + $spine}]
set north_y [expr {$south_band + $tile_height + $channel}]
set tile_places [dict create \
    u_tile0 [list $west_x $south_band MY] \
    u_tile1 [list $east_x $south_band R0] \
    u_tile2 [list $west_x $north_y R180] \
    u_tile3 [list $east_x $north_y MX]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fec_tile"} continue
    set name [$inst getName]
    if {![dict exists $tile_places $name]} {
        error "floorplan: tile instance $name has no place"
    }
    lassign [dict get $tile_places $name] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict unset tile_places $name
}
if {[dict size $tile_places]} {
    error "floorplan: tiles missing: [dict keys $tile_places]"
}

# Cut the rows clear of the tiles, and tap every row piece
cut_rows -halo_width_x 0.54 -halo_width_y 0.27
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 0 -halo_width_y 0

# Pins at the spine: clock, input stream and test on the south edge with
# the clock in the middle, output stream and scan outputs on the north edge
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set middle [expr {$die_width / 2}]
set pin_pitch 0.192

place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
set south_pins {}
foreach group {rst_n s_axis_* test_mode scan_en scan_in*} {
    foreach port [lsort -dictionary [lmap port [get_ports $group] {get_name $port}]] {
        lappend south_pins $port
    }
}
set north_pins {}
foreach group {m_axis_* scan_out*} {
    foreach port [lsort -dictionary [lmap port [get_ports $group] {get_name $port}]] {
        lappend north_pins $port
    }
}

# Spread each edge's pins on both sides of the middle
foreach {pins y} [list $south_pins 0 $north_pins $die_top] {
    set count [llength $pins]
    set start [expr {$middle - ($count / 2 + 1) * $pin_pitch}]
    set index 0
    foreach port $pins {
        set x [expr {$start + $index * $pin_pitch}]
        if {$x >= $middle - $pin_pitch / 2} {
            set x [expr {$x + 2 * $pin_pitch}]
        }
        place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# Every port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

# Power grid
source flow/fec_array/power_grid.tcl

# Swap the top's own flops for scan flops, but for the reset synchronizer's
source flow/scan.tcl
scan_swap_flops scan_en {u_reset.u_sync[./]*}
global_connect

# Report and write
report_design_area
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
