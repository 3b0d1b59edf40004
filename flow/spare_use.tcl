# Metal-only fix with two spare inverters

set ::clock_tree_built 1
set stage_input $::env(SPARE_USE_START)
source flow/fec_tile/setup.tcl
source flow/held_route.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
read_spef -corner ss $::env(SPARE_USE_SPEF)
read_spef -corner ff $::env(SPARE_USE_SPEF)

# Find the timer's pin of a cell pin, with the brackets of its name escaped
proc timer_pin {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Pick a two-pin net with slack to spare whose load lies at a given reach
# from a cluster's inverter pair
set reach [expr {round($::env(SPARE_USE_REACH) * $dbu)}]
set least [expr {round($::env(SPARE_USE_FROM) * $dbu)}]
set chosen {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_inva$} [$inst getName] -> cluster]} {
        continue
    }
    lassign [$inst getLocation] sx sy
    set best_distance $reach
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2
            || [string match spare_* [$net getName]]} {
            continue
        }
        set driver ""
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                set load $iterm
            }
        }
        if {$driver eq "" || $load eq "" || [[[$load getInst] getMaster] getType] ne "CORE"} {
            continue
        }
        lassign [[$load getInst] getLocation] lx ly
        set distance [expr {abs($lx - $sx) + abs($ly - $sy)}]
        if {$distance >= $best_distance || $distance < $least} {
            continue
        }
        set pin [timer_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
        if {[get_property $pin slack_max] < $::env(SPARE_USE_SETUP) || [get_property $pin slack_min] < $::env(SPARE_USE_HOLD)} {
            continue
        }
        set best_distance $distance
        set chosen [list $cluster $net $driver $load $pin]
    }
    if {$chosen ne {}} {
        break
    }
}
if {$chosen eq {}} {
    puts "FAIL  spare use: no two-pin net with the slack asked for lies near a cluster's inverters"
    exit 1
}
lassign $chosen cluster net driver load pin
set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
set before [list [get_property $pin slack_max] [get_property $pin slack_min]]
puts [format "spare use: net %s from %s to %s, %.2f um from cluster %d, setup slack %.1f ps, hold slack %.1f ps" \
    [$net getName] [[$driver getInst] getName] $load_name [expr {$best_distance / double($dbu)}] $cluster {*}$before]

# Record the wires of every net
set start_wires [dict create]
foreach other [$block getNets] {
    dict set start_wires [$other getName] [wire_shapes $other]
}

# Put the pair into the net in metal only: untie the inverters' inputs and
# reconnect the load behind them
set first [$block findInst spare_${cluster}_inva]
set second [$block findInst spare_${cluster}_invb]
set first_input [$first findITerm A]
set second_input [$second findITerm A]
set tie [$first_input getNet]
$first_input disconnect
$second_input disconnect
$load disconnect
$first_input connect $net
set middle [odb::dbNet_create $block spare_use_middle]
[$first findITerm Y] connect $middle
$second_input connect $middle
set output [odb::dbNet_create $block spare_use_output]
[$second findITerm Y] connect $output
$load connect $output
set routed [dict create]
foreach changed [list $net $tie $middle $output] {
    dict set routed [$changed getName] 1
    if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
    }
}
puts "spare use: [dict size $routed] nets to route: [dict keys $routed]"

# Route those alone with every other wire held
hold_others $routed
set seconds [route_alone $::env(SPARE_USE_LAYERS) $reports/spare_use]
release_others
puts "spare use: routing took $seconds s"

# Refuse any change to another net's wires
set changed 0
dict for {name shapes} $start_wires {
    if {[dict exists $routed $name]} {
        continue
    }
    set other [$block findNet $name]
    set now [wire_shapes $other]
    if {$now ne $shapes} {
        puts "FAIL  spare use: the wires of $name changed"
        incr changed
    }
}
if {$changed} {
    exit 1
}
set layers [dict create]
foreach name [dict keys $routed] {
    foreach shape [wire_shapes [$block findNet $name]] {
        dict incr layers [lindex $shape 1]
    }
}
puts "spare use: PASS no other net's wires changed; the fix uses [lsort [dict keys $layers]]"

# Time the load again on the new wires
write_def $results/6_final.def
write_verilog $results/6_final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef -corner ss $results/6_final.spef
read_spef -corner ff $results/6_final.spef
set pin [timer_pin $load_name]
set after [list [get_property $pin slack_max] [get_property $pin slack_min]]
puts [format "spare use: at %s, setup slack %.1f -> %.1f ps, hold slack %.1f -> %.1f ps; worst setup %+.1f ps, worst hold %+.1f ps" \
    $load_name [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -through $pin -format full_clock_expanded -digits 1 > $reports/spare_use_path.rpt
