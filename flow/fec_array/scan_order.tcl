# Scan order of the top

# Order flops by place in bands of equal count from south to north, each
# band running east in its lower half and back west in its upper half
proc scan_order {insts bands} {
    set flops {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
    set count [llength $flops]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $count / $bands}]
        set last [expr {($band + 1) * $count / $bands - 1}]
        set flops_in_band [lrange $flops $first $last]
        set middle [expr {[llength $flops_in_band] / 2}]
        foreach flop [concat \
            [lsort -integer -index 1 [lrange $flops_in_band 0 [expr {$middle - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $flops_in_band $middle end]]] {
            lappend order [lindex $flop 0]
        }
    }
    return $order
}

# Cut an order of flops into chains of equal count, one for each bit of
# the scan ports given, and stitch them
proc scan_stitch_order {bits order} {
    set count [llength $order]
    set chains [llength $bits]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set bit [lindex $bits $chain]
        set previous [scan_port_net "scan_in\[$bit\]"]
        foreach inst [lrange $order $first $last] {
            set scan_in [$inst findITerm SI]
            if {[$scan_in getNet] ne "NULL"} {
                $scan_in disconnect
            }
            $scan_in connect $previous
            set previous [scan_output_net $inst]
        }
        scan_drive_port "scan_out\[$bit\]" $previous
        puts "scan: chain $bit holds [expr {$last - $first + 1}] flops"
    }
}
