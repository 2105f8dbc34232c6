# Timing model of the block against the routed block, port by port, at one corner

# A port's figure may differ by 10 ps between the two sides, the hold uncertainty of both clocks and the smallest
# margin that the constraints set aside. Both sides time the same netlist, parasitics and cell tables, so what
# remains is the model's interpolation in slew and load, and a model that is off by more would use up that margin.
set tolerance_ps 10.0

set design line_scheduler
set wrapper ${design}_wrapper

proc finish {ok message} {
    puts "[expr {$ok ? "PASS" : "MISS"}] liberty $message"
    exit [expr {!$ok}]
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Complete Tcl commands of an SDC file, continuation lines joined
proc sdc_commands {path} {
    set commands {}
    set command ""
    foreach line [split [read_text $path] \n] {
        append command $line \n
        if {[info complete $command] && ![string match {*\\} $line]} {
            if {[string trim $command] ne ""} {
                lappend commands [string trim $command]
            }
            set command ""
        }
    }
    return $commands
}

# The model has no register pin to count a budget from, so both sides time the ports from the clock port's edge:
# every -reference_pin is left out. The wrapper also holds no pins, cells or nets of the block, so on the model's
# side every command that names one is left out, and the model carries the case analysis on them already. The
# wrapper is the current design there.
proc port_constraints {commands side} {
    set kept {}
    set left_out 0
    foreach command $commands {
        regsub -all {\s+-reference_pin\s+\[get_pins \{[^\}]*\}\]} $command {} command
        if {$side eq "model" && ([regexp {\[get_(pins|cells|nets|lib_cells)\s} $command]
                || [regexp {^current_design\s} $command])} {
            incr left_out
            continue
        }
        lappend kept $command
    }
    return [list [join $kept \n] $left_out]
}

# Ports that the constraints bound by a path delay without clock latency. A model folds the clock latency into
# every check, so such a bound cannot be stated on it, and these ports' input checks are not compared.
proc asynchronous_ports {commands} {
    set ports {}
    foreach command $commands {
        if {[regexp {^set_max_delay\s} $command] && [string match *-ignore_clock_latency* $command]
                && [string match *-from* $command] && ![string match *-to* $command]} {
            foreach {-> name} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] {
                lappend ports $name
            }
        }
    }
    return [lsort -unique $ports]
}

proc held_ports {commands} {
    set ports {}
    foreach command $commands {
        if {[regexp {^set_case_analysis\s} $command]} {
            foreach {-> name} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] {
                lappend ports $name
            }
        }
    }
    return [lsort -unique $ports]
}

proc clock_ports {commands} {
    set ports {}
    foreach command $commands {
        if {[regexp {^create_clock\s.*get_ports \{([^\}]*)\}} $command -> name]} {
            lappend ports $name
        }
    }
    return [lsort -unique $ports]
}

# A warning while the constraints are read ends the check, as in the flow.
proc read_port_constraints {path} {
    tee -variable messages [list read_sdc $path]
    set warnings [lsearch -all -inline -regexp [split $messages \n] {^\[(WARNING|ERROR)}]
    if {[llength $warnings]} {
        error "[llength $warnings] warnings while reading $path, first [lindex $warnings 0]"
    }
}

# Rows {group endpoint kind slack actual} of a report in the end format. A line that is not one of the report's
# own headings, rules or rows ends the check. A report of no paths may carry the timer's warnings, and nothing else.
proc report_rows {command} {
    tee -quiet -variable text $command
    set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*$}]
    if {"No paths found." in $lines} {
        if {[llength [lsearch -all -inline -not -regexp $lines {^(No paths found\.|\[WARNING [^]]+\] .*)$}]]} {
            error "cannot parse the report of no paths '[join $lines { / }]'"
        }
        return {}
    }
    set rows {}
    set group ""
    set number {(-?[0-9]+\.[0-9]+)}
    foreach line $lines {
        if {[regexp {^-+$} $line] || [regexp {^\s+Required\s+Actual$} $line]
                || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line]} {
            continue
        }
        if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} {
            continue
        }
        set row "^(\\S+) \\((\[^)\]+)\\)\\s+$number\\s+$number\\s+$number \\((?:MET|VIOLATED)\\)$"
        if {$group ne "" && [regexp $row $line -> endpoint kind required actual slack]} {
            lappend rows [list $group $endpoint $kind $slack $actual]
            continue
        }
        error "cannot parse the report line '$line'"
    }
    return $rows
}

# {port check group} -> ps: the worst setup and hold slack of each input's checks, and the latest and earliest
# arrival at each output. Paths from an input to an output count at the output.
proc port_figures {skip} {
    set figures {}
    foreach port [all_inputs] {
        set name [get_name $port]
        if {$name in $skip} {
            continue
        }
        foreach {check delay} {setup max hold min} {
            set rows [report_rows [list report_checks -from $port -path_delay $delay -format end -digits 3 \
                -group_path_count 1000 -endpoint_path_count 1]]
            foreach row $rows {
                lassign $row group endpoint kind slack
                if {$kind eq "output"} {
                    continue
                }
                set key [list $name $check $group]
                if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
                    dict set figures $key $slack
                }
            }
        }
    }
    foreach {check delay} {late max early min} {
        set rows [report_rows [list report_checks -to [all_outputs] -path_delay $delay -format end -digits 3 \
            -group_path_count 100000 -endpoint_path_count 1]]
        foreach row $rows {
            lassign $row group endpoint kind slack actual
            if {$kind ne "output"} {
                error "report_checks -to the outputs ended at $endpoint ($kind)"
            }
            dict set figures [list $endpoint $check $group] $actual
        }
    }
    return $figures
}

proc write_figures {path ports figures {constants {}}} {
    set lines [list [list ports {*}$ports] [list constants {*}$constants]]
    dict for {key value} $figures {
        lappend lines [list {*}$key $value]
    }
    write_text $path "[join $lines \n]\n"
}

proc read_figures {path} {
    set ports {}
    set figures {}
    set constants {}
    foreach line [split [string trim [read_text $path]] \n] {
        if {[lindex $line 0] eq "ports"} {
            set ports [lrange $line 1 end]
        } elseif {[lindex $line 0] eq "constants"} {
            set constants [lrange $line 1 end]
        } elseif {[llength $line] == 4 && [string is double -strict [lindex $line 3]]} {
            dict set figures [lrange $line 0 2] [lindex $line 3]
        } else {
            error "cannot parse the line '$line' of $path"
        }
    }
    if {![llength $ports] || ![dict size $figures]} {
        error "$path holds no ports or no figures"
    }
    return [list $ports $figures $constants]
}

# Outputs of the block that a tie cell drives, through buffers only
proc constant_outputs {} {
    set constants {}
    foreach port [get_ports -filter "direction == output" *] {
        set net [get_nets -of_objects $port]
        for {set depth 0} {$depth < 8 && $net ne ""} {incr depth} {
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $drivers] != 1} {
                break
            }
            set cell [get_property [get_cells -of_objects $drivers] ref_name]
            if {[string match TIE* $cell]} {
                lappend constants [get_name $port]
                break
            }
            if {![get_property [get_lib_cells */$cell] is_buffer]} {
                break
            }
            set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $drivers] \
                -filter "direction == input"]]
        }
    }
    return $constants
}

# Anything that can't be read or timed ends the check as a miss.
if {[catch {
    set step $::env(CHECK_STEP)
    set corner $::env(CHECK_CORNER)
    if {$step in {block model}} {
        set out_dir $::env(CHECK_DIR)
        file mkdir $out_dir
    }

    switch $step {
        block {
            # The flat netlist with its parasitics and the cells' and macros' Liberty of this corner alone
            source $::env(CHECK_SETTINGS)
            set view_dir $::env(CHECK_VIEWS)
            read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
            foreach tag $vt_tags {
                read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
            }
            foreach master $macro_masters {
                read_lef [file join $platform_dir lef $master.lef]
            }
            set process [dict get {slow SS fast FF} $corner]
            set lib_dir [file join $platform_dir lib NLDM]
            foreach tag $vt_tags {
                set flavour [string map {R RVT L LVT SL SLVT} $tag]
                foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                               OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                               SEQ_%s_%s_nldm_220123.lib} {
                    read_liberty [file join $lib_dir asap7sc7p5t_[format $group $flavour $process]]
                }
            }
            foreach master $macro_masters {
                read_liberty [file join $lib_dir $master.lib]
            }
            read_verilog [file join $view_dir $design.v]
            link_design $design
            read_spef [file join $view_dir $design.spef]
        }
        model {
            # The model as one cell of a wrapper whose ports join its pins one to one
            read_liberty $::env(CHECK_MODEL)
            set cells [get_lib_cells */$design]
            if {[llength $cells] != 1} {
                error "$::env(CHECK_MODEL) holds [llength $cells] cells named $design"
            }
            set widths {}
            set directions {}
            foreach pin [get_lib_pins -of_objects $cells] {
                set name [get_name $pin]
                if {![regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
                    set base $name
                    set index ""
                }
                dict lappend widths $base $index
                dict set directions $base [get_property $pin direction]
            }
            set declarations {}
            set connections {}
            dict for {base indices} $widths {
                set range [expr {[lindex $indices 0] eq "" ? "" :
                    "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "}]
                lappend declarations "    [dict get $directions $base] $range$base;"
                lappend connections "        .$base\($base\)"
            }
            set netlist [file join $out_dir ${wrapper}_$corner.v]
            write_text $netlist [join [list "module $wrapper ([join [dict keys $widths] {, }]);" {*}$declarations \
                "    $design u_block (" [join $connections ",\n"] "    );" endmodule] \n]\n
            read_verilog $netlist
            link_design $wrapper

            # A bus that the model numbers the other way would join its bits crosswise.
            foreach port [get_ports *] {
                set name [get_name $port]
                set pins [lmap pin [get_pins -of_objects [get_nets -of_objects $port]] { get_full_name $pin }]
                if {"u_block/$name" ni $pins} {
                    error "port $name of the wrapper reaches [lsort $pins], not u_block/$name"
                }
            }
        }
        compare {
            lassign [read_figures $::env(CHECK_BLOCK)] block_ports block block_constants
            lassign [read_figures $::env(CHECK_MODEL_FIGURES)] model_ports model
            set commands [sdc_commands $::env(CHECK_SDC)]
        }
        default {
            error "unknown step $step"
        }
    }

    if {$step in {block model}} {
        set commands [sdc_commands $::env(CHECK_SDC)]
        lassign [port_constraints $commands $step] constraints left_out
        set port_sdc [file join $out_dir ${step}_$corner.sdc]
        write_text $port_sdc $constraints\n
        read_port_constraints $port_sdc
    }
} message]} {
    finish 0 "$corner $step: $message"
}

# Timing of one side
if {$step in {block model}} {
    if {[catch {
        set skip [clock_ports $commands]
        set figures [port_figures $skip]
        set ports [lsort [lmap port [get_ports *] { get_name $port }]]
        set constants [expr {$step eq "block" ? [constant_outputs] : {}}]
        write_figures $::env(CHECK_OUT) $ports $figures $constants
    } message]} {
        finish 0 "$corner $step: $message"
    }
    puts "liberty: $corner $step side timed, [llength $ports] ports, [dict size $figures] figures,\
        $left_out constraint commands left out"
    exit 0
}

# Comparison
set problems {}
foreach port $block_ports {
    if {$port ni $model_ports} {
        lappend problems "port $port is missing from the model"
    }
}
foreach port $model_ports {
    if {$port ni $block_ports} {
        lappend problems "port $port of the model is not on the block"
    }
}

set asynchronous [asynchronous_ports $commands]
# An output that a tie cell drives has no arc in either view.
set exempt [concat [clock_ports $commands] [held_ports $commands] $block_constants]
set rows {}
set worst {}
set over 0
set skipped 0
foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
    lassign $key port check group
    if {$port in $asynchronous && $check in {setup hold}} {
        incr skipped
        continue
    }
    if {![dict exists $block $key] || ![dict exists $model $key]} {
        set side [expr {[dict exists $block $key] ? "model" : "block"}]
        lappend problems "$port has no $check figure in group '$group' on the $side side"
        continue
    }
    set block_value [dict get $block $key]
    set model_value [dict get $model $key]
    set difference [expr {$model_value - $block_value}]
    set verdict [expr {abs($difference) <= $tolerance_ps ? "ok" : "MISS"}]
    if {$verdict eq "MISS"} {
        incr over
        lappend problems [format "%s %s (%s) differs by %.3f ps" $port $check $group $difference]
    }
    lappend rows [list $port $check $group $block_value $model_value $difference $verdict]
    if {![dict exists $worst $check] || abs($difference) > abs([lindex [dict get $worst $check] 5])} {
        dict set worst $check [lindex $rows end]
    }
}

if {![llength $rows]} {
    lappend problems "no figure was compared"
}

# A port with no figure on either side must be a clock, held by case analysis or a constant output.
set timed {}
foreach key [concat [dict keys $block] [dict keys $model]] {
    dict set timed [lindex $key 0] 1
}
set untimed {}
foreach port $block_ports {
    if {![dict exists $timed $port]} {
        lappend untimed $port
        if {$port ni $exempt} {
            lappend problems "$port is timed on neither side, and is no clock, held by no case analysis and no constant"
        }
    }
}

set header [format "%-24s %-6s %-14s %10s %10s %10s  %s" port check group block model difference ""]
set table [list "Liberty model against the routed block at the $corner corner, in ps, with a tolerance of\
    $tolerance_ps ps" "Setup and hold are slacks at the inputs, late and early are arrivals at the outputs." "" $header]
foreach row $rows {
    lappend table [format "%-24s %-6s %-14s %10.3f %10.3f %10.3f  %s" {*}$row]
}
lappend table "" "Input checks not compared (asynchronous inputs): $asynchronous" \
    "Ports timed on neither side: $untimed"
write_text $::env(CHECK_REPORT) "[join $table \n]\n"

# Largest difference of each kind
puts $header
foreach check {setup hold late early} {
    if {[dict exists $worst $check]} {
        puts [format "%-24s %-6s %-14s %10.3f %10.3f %10.3f  %s" {*}[dict get $worst $check]]
    }
}
foreach problem [lrange $problems 0 9] {
    puts "  $problem"
}
finish [expr {![llength $problems]}] [format "%s: %d figures compared, %d past %.0f ps, %d other problems,\
    %d asynchronous input checks not compared" $corner [llength $rows] $over $tolerance_ps \
    [expr {[llength $problems] - $over}] $skipped]
