# Scan replacement and stitching

# Replace every rising-edge flop that has a scan twin by that twin, under the
# same name, but for those whose names match keep (the reset synchronizer).
# SDFH has QN like DFFHQN, so the data polarity is kept.
proc scan_swap_flops {enable_port {keep {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [scan_port_net $enable_port]
    set flops {}
    set kept 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx[1-3]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} continue
        if {$keep ne "" && [string match $keep [$inst getName]]} {
            incr kept
            continue
        }
        lappend flops $inst
    }
    foreach inst $flops {
        regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
    }
    puts "scan: [llength $flops] flops replaced by scan flops, $kept kept"
}

# Net of a port, made if the port has none
proc scan_port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_net"]
        $bterm connect $net
    }
    return $net
}

# Stitch the scan flops into chains by place, one for each bit of the scan
# ports given. The flops are cut into bands of equal count from south to
# north, and each band runs east in its lower half and back west in its
# upper half, so that every chain starts and ends at the west edge.
proc scan_stitch {bits} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
    set count [llength $flops]
    set chains [llength $bits]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set band [lrange $flops $first $last]
        set middle [expr {[llength $band] / 2}]
        set order [concat \
            [lsort -integer -index 1 [lrange $band 0 [expr {$middle - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $band $middle end]]]
        set bit [lindex $bits $chain]
        set previous [scan_port_net "scan_in\[$bit\]"]
        foreach flop $order {
            set inst [lindex $flop 0]
            set scan_in [$inst findITerm SI]
            if {[$scan_in getNet] ne "NULL"} {
                $scan_in disconnect
            }
            $scan_in connect $previous
            set previous [scan_output_net $inst]
        }
        scan_drive_port "scan_out\[$bit\]" $previous
        puts "scan: chain $bit holds [llength $order] flops"
    }
}

# Net on a flop's QN, made if the output is unused
proc scan_output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# Move a scan output port from its tie cell to the end of its chain
proc scan_drive_port {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}
