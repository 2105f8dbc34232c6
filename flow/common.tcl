# Reading, saving and timing set-up shared by the layout stages

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}

set results_dir $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

proc read_physical_views {} {
    global platform_dir vt_tags macro_masters
    read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
    foreach tag $vt_tags {
        read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
    }
    foreach master $macro_masters {
        read_lef [file join $platform_dir lef $master.lef]
    }
}

# Slow corner for setup, fast corner for hold. The kit has one set of wire values, so both corners use it.
proc read_timing_views {} {
    global platform_dir vt_tags macro_masters
    define_corners slow fast
    set lib_dir [file join $platform_dir lib NLDM]
    foreach {corner process} {slow SS fast FF} {
        foreach tag $vt_tags {
            set flavour [string map {R RVT L LVT SL SLVT} $tag]
            foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                           SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
                read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_[format $group $flavour $process]]
            }
        }
        foreach master $macro_masters {
            read_liberty -corner $corner [file join $lib_dir $master.lib]
        }
    }
}

proc read_stage {name} {
    global results_dir
    read_db [file join $results_dir $name.odb]
    read_timing_views
}

proc save_stage {name} {
    global results_dir
    write_db [file join $results_dir $name.odb]
    write_def [file join $results_dir $name.def]
}

# A warning while the constraints are read, such as a name that matches nothing, stops the stage.
proc read_constraints {} {
    global platform_dir dont_use_cells vt_tags repair_vt_tags
    tee -variable messages [list read_sdc $::env(FLOW_SDC)]
    set warnings [lsearch -all -inline -regexp [split $messages \n] {^\[(WARNING|ERROR)}]
    if {[llength $warnings]} {
        error "constraints: [llength $warnings] warnings while reading $::env(FLOW_SDC)"
    }
    source [file join $platform_dir setRC.tcl]
    set barred $dont_use_cells
    foreach tag $vt_tags {
        if {$tag ni $repair_vt_tags} {
            lappend barred *_ASAP7_75t_$tag
        }
    }
    set_dont_use $barred
}

proc report_stage_timing {name} {
    global results_dir report_paths
    set setup_wns [worst_slack -max -corner slow]
    set setup_tns [total_negative_slack -max -corner slow]
    set hold_wns [worst_slack -min -corner fast]
    set report [open [file join $results_dir $name.timing.rpt] w]
    puts $report [format "setup WNS (slow) %.1f ps\nsetup TNS (slow) %.1f ps\nhold WNS (fast) %.1f ps" \
        $setup_wns $setup_tns $hold_wns]
    close $report
    report_checks -path_delay max -corner slow -group_path_count $report_paths -fields {fanout capacitance slew} \
        -format full_clock_expanded >> [file join $results_dir $name.timing.rpt]
    report_design_area >> [file join $results_dir $name.timing.rpt]
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
        $name $setup_wns $setup_tns $hold_wns]
}

# Clock port of a clock pin, traced back through buffers, inverters and clock gates; empty if none is found
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set inputs [lmap pin [$inst getITerms] {
            expr {[$pin isInputSignal] ? $pin : [continue]}
        }]
        set clock_input [$inst findITerm CLK]
        if {$clock_input ne "NULL"} {
            set net [$clock_input getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan order of {x y object} items, down and up columns of scan_column width from the west
proc serpentine {items} {
    global scan_column
    set column_width [expr {round($scan_column * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set west [lindex [lsort -integer -index 0 $items] 0 0]
    set columns {}
    foreach item $items {
        dict lappend columns [expr {([lindex $item 0] - $west) / $column_width}] $item
    }
    set ordered {}
    set downward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -integer -index 1 [dict get $columns $column]]
        if {$downward} {
            set sorted [lreverse $sorted]
        }
        lappend ordered {*}[lmap item $sorted { lindex $item 2 }]
        set downward [expr {!$downward}]
    }
    return $ordered
}
