# Picture of the 1.4 fix in metal only

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep only the wires of the nets that the fix routed, and frame them
set nets [split [string trim [read [open $::env(FIX_NETS)]]] \n]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    } elseif {[$net getName] ni $nets && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach name $nets {
    if {[$block findNet $name] eq "NULL"} {
        puts "FAIL  image: no net $name in $::env(DEF_FILE)"
        exit 1
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

# Frame the spares used and the cells whose pins moved
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name [split [string trim [read [open $::env(FIX_CELLS)]]] \n] {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {$::env(FIX_IMAGE_MARGIN) * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    expr {$value / double($dbu)}
}]
puts "image: $::env(IMAGE), area $area um"
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 V1 M2 V2 M3} {
    gui::set_display_controls "Layers/$layer" visible true
}
save_image -area $area -width 900 $::env(IMAGE)
