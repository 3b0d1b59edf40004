# Flat timing of the array

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set estimated [expr {[info exists ::env(ESTIMATED_LEVELS)] ? [string trim $::env(ESTIMATED_LEVELS)] : ""}]
set reports $::env(REPORTS_DIR)
set failures 0

proc check {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

# Limit of a clock figure, which a variable of the same name can replace
proc limit {name default} {
    if {[info exists ::env($name)]} {
        puts "flat_timing: $name set to $::env($name) in place of $default"
        return $::env($name)
    }
    return $default
}

proc give_up {reason} {
    puts "FAIL  $reason"
    puts "flat_timing: $::mode $::corner, not measured"
    exit 1
}

puts "flat_timing: mode $mode, corner $corner"
if {$estimated ne ""} {
    puts "ESTIMATE: the parasitics of [join $estimated { and }] were estimated from the placement, so every figure below is an estimate"
}

# Find every input before reading any
set constraints constraints/fec_array.$mode.sdc
set inputs [list $::env(ARRAY_NETLIST) $::env(TILE_NETLIST) $::env(ARRAY_SPEF) $::env(TILE_SPEF) $constraints]
foreach file [concat $inputs $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    if {![file readable $file]} {
        give_up "inputs: no file $file"
    }
}
file mkdir $reports

# Read the corner's libraries, then both netlists, linked flat
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ARRAY_NETLIST)
link_design fec_array
set tiles [lsort [lmap cell [get_cells -filter "ref_name == fec_tile" *] {get_full_name $cell}]]
if {$tiles ne {u_tile0 u_tile1 u_tile2 u_tile3}} {
    give_up "link: tile instances are '$tiles', not u_tile0 to u_tile3"
}
puts "flat_timing: linked fec_array with [join $tiles {, }]"

# Read the top's parasitics and the tile's for each copy
read_spef $::env(ARRAY_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}

# Stop unless every driver of a timed net has parasitics. A net without
# them counts its pin loads alone, which once gave all four taps the same
# arrival. Tie cells and outputs that drive nothing have none in either
# file and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
        set section $line
        continue
    }
    set name [string trim $line]
    if {$section eq "" || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        give_up "parasitics: unparsed line '$line' of the annotation report"
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    set inputs_of_driver [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] > 0 && [llength $inputs_of_driver] > 0} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    give_up "parasitics: [llength $missing] drivers of timed nets without parasitics [lrange $missing 0 4]"
}
puts "flat_timing: parasitics on every driver of a timed net"

# Read the mode's constraints behind the propagated tree, so that the port
# budgets count from the mean arrival of the flat design's registers
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
puts "flat_timing: read $constraints"

# Setup and hold
proc slack_figures {side} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    list $worst $total
}
foreach side {max min} name {setup hold} {
    lassign [slack_figures $side] worst total
    check $name [expr {$worst >= 0}] [format "WNS %+.1f ps, TNS %.3f ns (%s %s)" $worst [expr {$total / 1000.0}] $mode $corner]
}

# Write the worst paths in full
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/flat_${mode}_${corner}_hold.rpt
puts "flat_timing: worst paths in $reports/flat_${mode}_${corner}_setup.rpt and _hold.rpt"

# Print the five worst ends of each side
foreach side {max min} name {setup hold} {
    puts "flat_timing: worst $name ends"
    set ends {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
        lappend ends [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    foreach end [lrange [lsort -real -index 0 $ends] 0 4] {
        puts [format "      %8.1f ps  %s -> %s" {*}$end]
    }
}

# Link paths across the spine and the channel, by receiving tile and link.
# The sender is the tile whose index differs by 1 (h), 2 (v) or 3 (d).
puts "flat_timing: link paths, receiving tile and link"
set link_file $reports/flat_${mode}_${corner}_links.rpt
file delete $link_file
foreach receiver {0 1 2 3} {
    foreach link {h v d} step {1 2 3} {
        set sender [expr {$receiver ^ $step}]
        set through [get_pins u_tile$receiver/link_${link}_in*]
        set figures {}
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -through $through -group_path_count 1]
            if {[llength $paths] == 0} {
                give_up "links: no path through u_tile$receiver/link_${link}_in"
            }
            lappend figures [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
            report_checks -path_delay $side -through $through -format full_clock_expanded -digits 1 >> $link_file
        }
        puts [format "      u_tile%d -> u_tile%d link_%s  setup %+7.1f ps  hold %+7.1f ps" $sender $receiver $link {*}$figures]
    }
}

# Clock figures of the tree at the slow corner, in the late analysis.
# A flop is every edge-triggered register but the SRAMs and the spare flops,
# whose clock pins are tied low until a fix takes them into use.
if {$corner eq "ss" && $mode eq "func"} {
    set flop_arrivals {}
    set spare_flops 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        set clocked [expr {[string is double -strict $arrival] && abs($arrival) < 1e20}]
        if {[string match *spare_* [get_full_name $pin]]} {
            if {$clocked} {
                give_up "clock: the spare flop pin [get_full_name $pin] has a clock arrival"
            }
            incr spare_flops
            continue
        }
        if {!$clocked} {
            give_up "clock: no clock arrival at [get_full_name $pin]"
        }
        lappend flop_arrivals $arrival
    }
    puts "flat_timing: $spare_flops spare flops with their clock pins tied are left out of the clock figures"
    if {[llength $flop_arrivals] == 0} {
        give_up "clock: no flops found"
    }
    set flop_arrivals [lsort -real $flop_arrivals]
    set earliest [lindex $flop_arrivals 0]
    set latest [lindex $flop_arrivals end]

    # Take each tap at the first cell behind the tile's clk pin, which is
    # the same in all four copies
    set taps {}
    foreach tile $tiles {
        set tap_arrival {}
        foreach pin [get_pins -quiet -of_objects [get_nets $tile/clk] -filter "direction == input"] {
            if {[get_property $pin is_hierarchical]} continue
            lappend tap_arrival [get_property $pin arrival_max_rise]
        }
        if {[llength $tap_arrival] == 0} {
            give_up "clock: no cell behind $tile/clk"
        }
        dict set taps $tile [tcl::mathfunc::max {*}$tap_arrival]
        puts [format "      tap %s %.1f ps" $tile [dict get $taps $tile]]
    }
    set tap_values [dict values $taps]
    set tap_spread [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}]

    set tap_limit [limit TAP_SPREAD_LIMIT 15.0]
    set skew_limit [limit SKEW_LIMIT 100.0]
    set insertion_limit [limit INSERTION_LIMIT 600.0]
    check tap_spread [expr {$tap_spread <= $tap_limit}] [format "%.1f ps (limit %g ps)" $tap_spread $tap_limit]
    check flop_skew [expr {$latest - $earliest <= $skew_limit}] \
        [format "%.1f ps over %d flops, %.1f to %.1f ps (limit %g ps)" [expr {$latest - $earliest}] [llength $flop_arrivals] $earliest $latest $skew_limit]
    check insertion_delay [expr {$latest <= $insertion_limit}] [format "%.1f ps (limit %g ps)" $latest $insertion_limit]
}

puts "flat_timing: $mode $corner, $failures failed[expr {$estimated ne "" ? ", estimates" : ""}]"
if {$failures} {
    exit 1
}
