# Paths through the nets of a fix

set ::clock_tree_built 1
set stage_input $::env(PATHS_DATABASE)
source flow/$::env(DESIGN_NAME)/setup.tcl
read_spef -corner ss $::env(PATHS_SPEF)
read_spef -corner ff $::env(PATHS_SPEF)
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $::env(PATHS_REPORT) w]
puts $report [format "# %s: worst setup %+.1f ps at SS, worst hold %+.1f ps at FF" $::env(PATHS_LABEL) $worst_setup $worst_hold]
puts $report "# net check slack_ps cells endpoint"

# Report the worst path of each check through each net, with its depth
proc cell_count {text} {
    set cells 0
    foreach line [split $text \n] {
        if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+\S+/\S+ \(} $line]} {
            incr cells
        }
    }
    return $cells
}
foreach name $::env(PATHS_NETS) {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net eq ""} {
        puts $report "$name absent"
        puts "paths: $name is not in $::env(PATHS_LABEL)"
        continue
    }
    foreach {check corner} {max ss min ff} {
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        set text_name $::env(PATHS_REPORT).$kind.[regsub -all {[^A-Za-z0-9_]} $name _]
        report_checks -through $net -path_delay $check -corner $corner -format full -digits 1 > $text_name
        set text [read [open $text_name]]
        if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
            puts "FAIL  paths: no $check path through $name"
            exit 1
        }
        regexp {Endpoint: (\S+)} $text -> endpoint
        set line [format "%s %s %+.1f %d %s" $name $kind $slack [cell_count $text] $endpoint]
        puts $report $line
        puts "paths: $line"
    }
}
close $report
