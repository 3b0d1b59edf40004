# Flow guards of a placed level

set level $::env(LEVEL)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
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

# Read each mode's constraints, counting objects that a command found nothing for.
# An empty match only warns in the timer, so the query commands are wrapped.
set empty_matches {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::empty_matches "COMMAND $args"
        }
        return $found
    }]
}
foreach sdc [split $::env(SDC_FILES)] {
    read_sdc $sdc
}
check constraints_match [expr {[llength $empty_matches] == 0}] \
    "[llength $empty_matches] queries matched nothing [lrange $empty_matches 0 4]"

# Every register and output is constrained in the first mode read
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set endpoints 0
foreach line [split $report "\n"] {
    if {[string trim $line] != "" && ![string match "*unconstrained endpoints*" $line] && ![string match "Warning*" $line]} {
        incr endpoints
        if {$endpoints <= 5} {
            puts "      unconstrained endpoint [string trim $line]"
        }
    }
}
check constrained [expr {$endpoints == 0}] "$endpoints unconstrained endpoints"

# Macros inside the core, placed, and clear of each other
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] && ![$inst isPlaced]} {
        lappend illegal "[$inst getName] unplaced"
        continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "[$inst getName] outside the die"
    }
    foreach other $macros {
        if {$other == $inst || [string compare [$other getName] [$inst getName]] <= 0} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
check macros_legal [expr {[llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 4]"

# Every supply pin of every instance is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type != "POWER" && $type != "GROUND"} continue
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] != $type} {
            incr open_supplies
            if {$open_supplies <= 5} {
                puts "      unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
check supplies_connected [expr {$open_supplies == 0}] "$open_supplies supply pins unconnected"

puts "check_placed: $level, $failures failed"
if {$failures > 0} {
    exit 1
}
