# Tile floorplan

source flow/fec_tile/setup.tcl
set block [ord::get_db_block]

# Outline of the SE copy in R0, with the spine to the west and the vertical
# neighbour to the north. The core is 2738 sites by 418 rows.
set core_width 147.852
set core_height 112.86
set core_margin 0.54
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Route the partition on M1 to M5 alone
set_routing_layers -signal M2-M5 -clock M2-M5

# Find the SRAMs by master, banks in name order
set banks {}
set alpha {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { lappend banks [$inst getName] }
        fakeram7_64x256 { lappend alpha [$inst getName] }
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4 || [llength $alpha] != 1} {
    error "floorplan: expected 4 banks and 1 alpha SRAM, found [llength $banks] and [llength $alpha]"
}

# Place the SRAMs on the south and east edges with their pins towards the logic.
# Banks 0 and 1 face each other across the first channel, bank 2 and the alpha
# SRAM across the second, and bank 3 stands at the north-east corner. Bank 3
# keeps three rows above it, since the straps over the east column reach the
# cell rails only there.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set alpha_width [ord::dbu_to_microns [[[$block findInst [lindex $alpha 0]] getMaster] getWidth]]
set spine_strip 10.0
set bank_channel 16.0
set back_gap 1.08
set macro_halo 1.0

set bank0_x [expr {$core_left + $spine_strip}]
set bank1_x [expr {$bank0_x + $bank_width + $bank_channel}]
set bank2_x [expr {$bank1_x + $bank_width + $back_gap}]
set alpha_x [expr {$core_right - $alpha_width}]
set bank3_x [expr {$core_right - $bank_width}]
set bank3_y [expr {$core_top - $bank_height - $macro_halo - 1.08}]
puts "floorplan: alpha channel [format %.2f [expr {$alpha_x - $bank2_x - $bank_width}]] um"

place_macro -macro_name [lindex $banks 0] -location [list $bank0_x $core_bottom] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $bank1_x $core_bottom] -orientation R0
place_macro -macro_name [lindex $banks 2] -location [list $bank2_x $core_bottom] -orientation MY
place_macro -macro_name [lindex $alpha 0] -location [list $alpha_x $core_bottom] -orientation R0
place_macro -macro_name [lindex $banks 3] -location [list $bank3_x $bank3_y] -orientation R0
foreach name [concat $banks $alpha] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Cut the rows clear of the SRAMs, and tap every row piece.
# The rows are cut first, because tapcell's own cut also drops the rows over bank 3.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 0 -halo_width_y 0

# Pins on the west edge (M4) from the north-west corner down: the links first,
# each output bit beside its input bit, so that mirrored copies meet across the spine
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]
set pin_pitch 0.144
set west_y [expr {$die_top - 1.0}]

proc bus_width {name} {
    llength [get_ports -quiet "${name}\[*\]"]
}

foreach link {link_h link_d} {
    for {set bit 0} {$bit < [bus_width ${link}_out]} {incr bit} {
        foreach direction {out in} {
            place_pin -pin_name "${link}_${direction}\[$bit\]" -layer M4 -location [list 0 $west_y] -force_to_die_boundary
            set west_y [expr {$west_y - $pin_pitch}]
        }
    }
}

# Other west pins by group, from the sequencing ports down to scan
set west_y [expr {$west_y - 1.0}]
set west_groups {ctl_* cfg_* vit_* sym_* ld_* ta_* tx_* tb_rd_* tb_data* tile_busy* rst_n tile_index* test_mode scan_en scan_in* scan_out*}
set placed {}
foreach group $west_groups {
    foreach port [lsort -dictionary [lmap port [get_ports $group] {get_name $port}]] {
        if {$port in $placed} continue
        place_pin -pin_name $port -layer M4 -location [list 0 $west_y] -force_to_die_boundary
        lappend placed $port
        set west_y [expr {$west_y - $pin_pitch}]
    }
}
puts "floorplan: west pins end at y = [format %.2f $west_y] um"

# Pins on the north edge (M3): the vertical links from the north-west corner,
# and the clock at the middle, where the H-tree tap lands
set north_x 1.0
for {set bit 0} {$bit < [bus_width link_v_out]} {incr bit} {
    foreach direction {out in} {
        place_pin -pin_name "link_v_${direction}\[$bit\]" -layer M3 -location [list $north_x $die_top] -force_to_die_boundary
        set north_x [expr {$north_x + $pin_pitch}]
    }
}
place_pin -pin_name clk -layer M3 -location [list [expr {$die_right / 2}] $die_top] -force_to_die_boundary

# Every port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

# Power grid
source flow/fec_tile/power_grid.tcl

# Swap the flops for scan flops
source flow/scan.tcl
scan_swap_flops scan_en
global_connect

# Report and write
report_design_area
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
