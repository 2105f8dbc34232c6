# Constraints, lifted cases and reports of the stages after the clock tree

# Constraints against the built tree
# The port budgets count from the mean clock arrival at the registers once ::clock_tree_built is set, so the
# constraints are read after a first estimate of the tree's wires. The platform estimates clock wires at
# 51 ohm/um, well above the M5 that the tree is routed on.
proc read_tree_constraints {} {
    global platform_dir clock_wire_layer
    source [file join $platform_dir setRC.tcl]
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints
    set_wire_rc -clock -layer $clock_wire_layer
}

# Case analysis lifted for repair
# Repair in the functional constraints alone would leave the paths of the other modes untimed. The BIST select
# is held on a register pin and is free in the at-speed mbist mode, so its cases are lifted for every repair.
# The port cases hold test_mode and scan_en, which only the 10 ns shift mode sets, so those are lifted for hold
# alone. Returns the lifted lines of the written constraints, for restore_cases.
proc lift_cases {name kind} {
    global results_dir
    set written [file join $results_dir $name.cases.sdc]
    write_sdc $written
    set channel [open $written]
    set lines [lsearch -all -inline -regexp [split [read $channel] \n] {^set_case_analysis }]
    close $channel
    if {$kind eq "pins"} {
        set lines [lsearch -all -inline $lines {*get_pins*}]
    }
    foreach line $lines {
        eval [regsub {^set_case_analysis \S+ } $line {unset_case_analysis }]
    }
    return $lines
}

proc restore_cases {lines} {
    foreach line $lines {
        eval $line
    }
}

# Setup and hold at both corners, with the worst paths
proc report_corner_timing {name} {
    global results_dir report_paths
    set path [file join $results_dir $name.timing.rpt]
    set report [open $path w]
    set summary {}
    foreach corner {slow fast} {
        set figures [list [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
        puts $report [format "%-4s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, TNS %9.1f ps" $corner {*}$figures]
        lappend summary [format "%s setup %.1f / %.1f, hold %.1f / %.1f" $corner {*}$figures]
    }
    set lifted [lift_cases $name pins]
    set select_wns [worst_slack -max -corner slow]
    restore_cases $lifted
    puts $report [format "slow setup WNS %7.1f ps with the BIST select free" $select_wns]
    lappend summary [format "BIST select free setup %.1f" $select_wns]
    close $report
    report_checks -path_delay max -corner slow -group_path_count $report_paths -fields {fanout capacitance slew} \
        -format full_clock_expanded >> $path
    foreach corner {fast slow} {
        report_checks -path_delay min -corner $corner -group_path_count $report_paths -fields {fanout capacitance slew} \
            -format full_clock_expanded >> $path
    }
    report_design_area >> $path
    puts "$name: WNS / TNS in ps, [join $summary {; }]"
}

# Skew and latency of every clock, and the largest slew at a clock pin of any corner
proc report_clock_figures {name} {
    global results_dir
    set path [file join $results_dir $name.clock.rpt]
    set mode w
    foreach corner {slow fast} {
        set report [open $path $mode]
        puts $report "Corner $corner"
        close $report
        set mode a
        report_clock_skew -corner $corner >> $path
        report_clock_skew -hold -corner $corner >> $path
        report_clock_latency -corner $corner >> $path
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set report [open $path a]
    puts $report [format "largest clock-pin slew %.1f ps at %s" $worst $worst_pin]
    close $report
    puts [format "%s: largest clock-pin slew %.1f ps (%s)" $name $worst $worst_pin]
}
