# Hold misses on the built tree before any repair, as one mode's constraints and the flow's lifted cases see them

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow post_cts.tcl]

read_db $::env(HOLD_ODB)
read_timing_views
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Endpoints under the flow's hold margin at the fast corner, and the worst slack
proc hold_count {label} {
    global repair_hold_margin
    set paths [find_timing_paths -path_delay min -corner fast -slack_max $repair_hold_margin \
        -group_path_count 100000 -endpoint_path_count 1]
    set worst [worst_slack -min -corner fast]
    set line [format "%-34s %6d endpoints under %s ps, worst %.1f ps" $label [llength $paths] $repair_hold_margin \
        $worst]
    puts "hold_modes: $line"
}

# One mode a session, since constraints read twice add up
set mode $::env(HOLD_MODE)
set ::env(FLOW_SDC) [file join constraints $mode.sdc]
read_tree_constraints
estimate_parasitics -placement
hold_count "$mode constraints"
if {$mode eq "func"} {
    set lifted [lift_cases hold_modes all]
    hold_count "func with every case lifted"
    restore_cases $lifted
}
