# Idle and full-load power of one level

set level $::env(LEVEL)
set out_dir $::env(POWER_DIR)
set parasitics $::env(POWER_PARASITICS)
set scopes $::env(SCOPES)
set windows {viterbi turbo idle}
set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

# Refuse to start on missing inputs
if {$parasitics eq "extracted"} {
    set inputs [list $::env(NETLIST) $::env(SPEF)]
} elseif {$parasitics eq "placement"} {
    set inputs [list $::env(DATABASE)]
    puts "ESTIMATE  $level is measured on placement parasitics and ideal clocks, so its figures are estimates"
} else {
    puts "FAIL  POWER_PARASITICS is '$parasitics', not 'extracted' or 'placement'"
    exit 1
}
foreach window $windows {
    lappend inputs $out_dir/$window.saif
}
foreach path [concat $inputs $::env(SDC_FILE) $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    if {![file exists $path]} {
        fail "missing input $path"
    }
}
if {$failures} {
    exit 1
}

# Load the level at the slow corner
puts "loading $level with $parasitics parasitics"
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
if {$parasitics eq "extracted"} {
    read_verilog $::env(NETLIST)
    link_design $level
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_db $::env(DATABASE)
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Check the signed-off period
set clock [get_clocks clk]
set period [get_property $clock period]
puts [format "clock clk period %.1f ps" $period]
if {abs($period - 1111.0) > 0.5} {
    fail "clock period is $period ps, not the signed-off 1111 ps"
    exit 1
}

# Read the nets of each scope from a net-level SAIF file.
# The simulator writes no cell pins, so each net's activity is given to the pins on it below.
proc read_nets {file scopes} {
    set handle [open $file]
    set path {}
    set kinds {}
    set duration 0
    set timescale ""
    set scope_path [dict create]
    foreach scope $scopes {
        dict set found $scope {}
        dict set scope_path [split $scope /] $scope
    }
    while {[gets $handle line] >= 0} {
        if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown toggles]} {
            if {[dict exists $scope_path $path]} {
                dict set found [dict get $scope_path $path] [string map {\\ {}} $name] [list $high $unknown $toggles]
            }
        } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
            lappend kinds INSTANCE
            lappend path [string map {\\ {}} $name]
        } elseif {$line eq "(NET"} {
            lappend kinds NET
        } elseif {$line eq ")"} {
            if {[lindex $kinds end] eq "INSTANCE"} {
                set path [lrange $path 0 end-1]
            }
            set kinds [lrange $kinds 0 end-1]
        } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> value]} {
            set duration $value
        } elseif {[regexp {^\(TIMESCALE (.*)\)$} $line -> value]} {
            set timescale $value
        }
    }
    close $handle
    if {$timescale ne "1 ps" || $duration == 0} {
        fail "$file: timescale '$timescale' and duration $duration, where 1 ps and a window are needed"
    }
    dict set found duration $duration
    return $found
}

# Give every net of the design its activity in one window, and return the
# nets that the window lacked and the time that nets spent unknown
proc annotate {nets duration} {
    global period
    set missing {}
    set unknown_time 0.0
    foreach net [get_nets *] {
        set name [get_full_name $net]
        if {![dict exists $nets $name]} {
            lappend missing $name
            continue
        }
        lassign [dict get $nets $name] high unknown toggles
        set activity [expr {double($toggles) * $period / $duration}]
        set duty [expr {double($high) / $duration}]
        set unknown_time [expr {$unknown_time + double($unknown) / $duration}]
        set pins [get_pins -of_objects $net]
        if {[llength $pins]} {
            set_power_activity -pins $pins -activity $activity -duty $duty -clock clk
        }

        # Leave out the clock port, which keeps the clock's own activity
        set port [get_ports -quiet $name]
        if {$port ne "" && [get_property $port direction] eq "input" && $name ne "clk"} {
            set_power_activity -input_ports $port -activity $activity -duty $duty -clock clk
        }
    }
    return [list $missing $unknown_time]
}

# Read back the annotated share of the pins and the power of each group
proc measure {stem} {
    report_activity_annotation > $stem.annotation
    set handle [open $stem.annotation]
    set counts [read $handle]
    close $handle
    set pins 0
    set unannotated -1
    foreach {line name number} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $counts] {
        incr pins $number
        if {$name eq "unannotated"} {
            set unannotated $number
        }
    }
    if {$pins == 0 || $unannotated < 0} {
        fail "no annotation counts in $stem.annotation"
        return {}
    }
    set figures [dict create share [expr {double($pins - $unannotated) / $pins}]]

    report_power -format json -digits 6 > $stem.json
    set handle [open $stem.json]
    set text [read $handle]
    close $handle
    foreach group {Sequential Combinational Clock Macro} {
        set pattern [format {"%s": \{\s*"internal": (\S+),\s*"switching": (\S+),\s*"leakage": (\S+),} $group]
        if {![regexp $pattern $text -> internal switching leakage]} {
            fail "no $group group in $stem.json"
            return {}
        }
        dict set figures $group [list $internal $switching $leakage]
    }
    return $figures
}

# Measure every instance of the level in every window
file mkdir $out_dir/reports
set figures_file [open $out_dir/$level.figures w]
foreach window $windows {
    puts "reading $out_dir/$window.saif"
    set activity [read_nets $out_dir/$window.saif $scopes]
    if {$failures} {
        exit 1
    }
    set duration [dict get $activity duration]
    puts [format "%s window: %.1f ns, %.1f cycles" $window [expr {$duration / 1000.0}] [expr {$duration / $period}]]

    foreach scope $scopes {
        set nets [dict get $activity $scope]
        if {[dict size $nets] == 0} {
            fail "$window: no nets of $scope in $out_dir/$window.saif"
            continue
        }
        lassign [annotate $nets $duration] missing unknown_time
        if {[llength $missing]} {
            puts "  [llength $missing] nets of the design are not in the window: [lrange $missing 0 9]"
        }
        set unknown_share [expr {$unknown_time / [dict size $nets]}]
        if {$unknown_share > 0.001} {
            fail [format "%s %s: nets are unknown for %.2f%% of the window" $scope $window [expr {$unknown_share * 100}]]
        }

        set stem $out_dir/reports/$level.[lindex [split $scope /] end].$window
        set figures [measure $stem]
        if {$figures eq {}} {
            continue
        }
        set share [dict get $figures share]
        if {$share < 0.95} {
            fail [format "%s %s: %.1f%% of the pins have activity, under 95%%" $scope $window [expr {$share * 100}]]
        }

        # Add up the standard-cell groups, which leave out the SRAMs and tiles (Macro)
        set cells {0 0 0}
        foreach group {Sequential Combinational Clock Macro} {
            puts $figures_file "$scope $window $group [dict get $figures $group]"
            if {$group ne "Macro"} {
                set cells [lmap sum $cells part [dict get $figures $group] {expr {$sum + $part}}]
            }
        }
        lassign $cells internal switching leakage
        puts [format "  %-10s internal %7.3f  switching %7.3f  leakage %7.3f  total %7.3f mW  pins annotated %5.1f%%" \
            [lindex [split $scope /] end] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
            [expr {($internal + $switching + $leakage) * 1e3}] [expr {$share * 100}]]

        # List every cell by its idle power, in the first instance of the level
        if {$window eq "idle" && $scope eq [lindex $scopes 0]} {
            report_power -instances [get_cells *] > $out_dir/reports/$level.idle_cells.rpt
        }

        # Write the power of every cell of the first instance in each window
        if {$scope eq [lindex $scopes 0]} {
            report_power -instances [get_cells *] -digits 6 > $out_dir/reports/$level.$window.instances.rpt
        }
    }
}
close $figures_file

# Mark the clock pins and the cells that drive clock nets. The walk starts
# from the nets of the clock pins, because it stops at a register's clock pin.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
}
set clock_drivers [dict create]
foreach pin [get_fanin -to [get_nets -of_objects [all_registers -clock_pins]] -flat] {
    dict set clock_pins [get_full_name $pin] 1
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        dict set clock_drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
puts "clock nets: [dict size $clock_drivers] driving cells, [dict size $registers] registers and macros"

# Write the ports, and every cell with its role, pins and nets
set table [open $out_dir/reports/$level.cells.txt w]
foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    puts $table [join [list port [get_full_name $port] [get_property $port direction] \
        [expr {$net in {"" NULL} ? "-" : [get_full_name $net]}]] \t]
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
        set role register
    } elseif {[dict exists $clock_drivers $name]} {
        set role clock
    } else {
        set role other
    }
    puts $table [join [list cell $name [get_property $cell ref_name] $role] \t]
    foreach pin [get_pins -quiet -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        puts $table [join [list pin [get_property $pin lib_pin_name] [get_property $pin direction] \
            [expr {$net in {"" NULL} ? "-" : [get_full_name $net]}] \
            [expr {[dict exists $clock_pins [get_full_name $pin]] ? "clock" : "data"}]] \t]
    }
}
close $table
puts "wrote $out_dir/reports/$level.cells.txt"

if {$failures} {
    puts "FAIL  $level: $failures problems"
    exit 1
}
puts "measured $level"
