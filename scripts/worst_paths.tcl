# Worst endpoints and the plan's risk paths of one mode and corner, on the sign-off's database and parasitics

source [file join [file dirname [info script]] .. flow common.tcl]

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set report_path $::env(PATHS_REPORT)
set count 5
set process [dict get {slow SS fast FF} $corner]
set delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]

# Sign-off's figure
# The worst slack of this mode and corner is read before the timing, so that a run without it stops at once.
set figure_name ${check}_slack_${mode}_${process}_ns
set channel [open [file join $::env(PATHS_SIGNOFF) report.json]]
set summary [read $channel]
close $channel
set figures {}
foreach {match value} [regexp -all -inline "\"$figure_name\": *(-?\[0-9\]\[0-9.eE+-\]*)" $summary] {
    lappend figures $value
}
set figures [lsort -unique $figures]
if {[llength $figures] != 1 || ![string is double -strict [lindex $figures 0]]} {
    error "worst_paths: the sign-off report gives no single figure $figure_name"
}
set signoff_slack [expr {[lindex $figures 0] * 1e3}]

# One corner's libraries a session, as sign-off times them. Where sign-off ran on its own copy of a library, the
# copy is read, so that the slack here is sign-off's.
set lib_dir [file join $platform_dir lib NLDM]
define_corners $corner
proc read_library {path} {
    global corner
    set copy [file join $::env(PATHS_SIGNOFF) liberty [string trimleft $path /]]
    read_liberty -corner $corner [expr {[file exists $copy] ? $copy : $path}]
}
foreach tag $vt_tags {
    set flavour [string map {R RVT L LVT SL SLVT} $tag]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_library [file join $lib_dir asap7sc7p5t_[format $group $flavour $process]]
    }
}
foreach master $macro_masters {
    read_library [file join $lib_dir $master.lib]
}

read_db $::env(PATHS_ODB)

# Delay calculation
# The router's own settings stand behind PATHS_TIMING_SCRIPT. Its default times the inputs of a gate that share a
# net as switching together, which sign-off does not, and put 15 ps on one AO331 of the ring clock's worst paths.
if {![info exists ::env(PATHS_TIMING_SCRIPT)] || ![file exists $::env(PATHS_TIMING_SCRIPT)]} {
    error "worst_paths: PATHS_TIMING_SCRIPT names no file"
}
source $::env(PATHS_TIMING_SCRIPT)

set spef [file join $::env(PATHS_SIGNOFF) parasitics $process.spef]
read_spef -corner $corner $spef
set ::clock_tree_built 1
# The mode's constraints, from the design's own folder when it has one (a speed grade's func and mbist)
if {[info exists ::env(PATHS_SDC)] && $::env(PATHS_SDC) ne ""} {
    read_sdc $::env(PATHS_SDC)
} else {
    read_sdc [file join constraints $mode.sdc]
}

# Sign-off's analysis: on-chip variation, recovery, removal and gated clock checks, and the parasitics read again
# after the constraints, since an arrival asked for inside them keeps each net's earlier reduced model.
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef -corner $corner $spef

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

proc pin_location {pin} {
    global dbu
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL"} {
        set box [$db_pin getBBox]
    } else {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc is_macro_pin {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# One line a path: slack, ends, depth, cell and wire delay, clock skew and what limits it
# Skew is the capture clock's network delay less the launch clock's, with the reconvergence credit added.
proc describe {path_end} {
    global die_width
    set points [$path_end points]
    set start [[lindex $points 0] pin]
    set end [[lindex $points end] pin]
    set cell 0.0
    set wire 0.0
    set depth 0
    set bound 0
    set previous ""
    set longest 0.0
    set macro_delay 0.0
    set launch [$path_end source_clk_latency]
    foreach point $points {
        set pin [$point pin]
        set arrival [$point arrival]
        if {$previous eq "" && ![$pin is_top_level_port]} {
            set cell [expr {$arrival - $launch}]
            if {[is_macro_pin $pin]} {
                set macro_delay $cell
            }
        } elseif {$previous ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            if {[sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port]} {
                set cell [expr {$cell + $step}]
                incr depth
                if {[string match *u_read_bound* [get_full_name $pin]]} {
                    set bound 1
                }
                if {[is_macro_pin $pin]} {
                    set macro_delay $step
                }
            } else {
                set wire [expr {$wire + $step}]
                lassign [pin_location $previous] x0 y0
                lassign [pin_location $pin] x1 y1
                set longest [expr {max($longest, abs($x1 - $x0) + abs($y1 - $y0))}]
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    set skew [expr {[$path_end target_clk_delay] - [$path_end source_clk_latency] + [$path_end check_crpr]}]
    if {[$path_end target_clk_delay] == 0 && [$path_end source_clk_latency] == 0} {
        set skew ""
    }

    # What limits it
    set limits {}
    if {[is_macro_pin $start] || [is_macro_pin [[lindex $points 1] pin]]} {
        lappend limits [format "macro read %.0f ps" [expr {$macro_delay * 1e12}]]
    }
    if {[is_macro_pin $end]} {
        lappend limits "macro pin"
    }
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
        lappend limits "port budget"
    }
    if {$longest > $die_width / 4} {
        lappend limits [format "wire of %.0f um" $longest]
    }
    if {$bound} {
        lappend limits "bound cell"
    }
    if {![llength $limits]} {
        if {[$path_end min_max] eq "max"} {
            lappend limits "logic depth"
        } elseif {[string match */SI [get_full_name $end]] && !$depth} {
            lappend limits "scan hop against the skew"
        } else {
            lappend limits "short path"
        }
    }
    return [list [expr {[$path_end slack] * 1e12}] [get_full_name $start] [get_full_name $end] $depth \
        [expr {$cell * 1e12}] [expr {$wire * 1e12}] [expr {$skew eq "" ? "" : $skew * 1e12}] [join $limits ", "]]
}

proc line {kind path_end} {
    lassign [describe $path_end] slack start end depth cell wire skew limit
    return [format "%-7s %-6s %-5s %-4s %8.1f | %s | %s | %d | %.0f | %.0f | %s | %s" $::mode $::corner \
        [expr {$::delay eq "max" ? "setup" : "hold"}] $kind $slack $start $end $depth $cell $wire \
        [expr {$skew eq "" ? "-" : [format %.0f $skew]}] $limit]
}

# Worst endpoints over every path group
set ends {}
foreach path_end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack] {
    lappend ends [list [$path_end slack] $path_end]
}
set seen {}
set worst {}
foreach item [lsort -real -index 0 $ends] {
    set end [get_full_name [[lindex [[lindex $item 1] points] end] pin]]
    if {$end ni $seen && [llength $worst] < $count} {
        lappend seen $end
        lappend worst $item
    }
}
set ends $worst
if {![llength $ends]} {
    error "worst_paths: no timed path in $mode at $corner"
}

set lines {}
foreach item $ends {
    lappend lines [line worst [lindex $item 1]]
}

# Risk paths of the plan
# The group table's register files feed the page compare and the forward, the MSHR entry banks the list walk,
# the return buffers the 256-bit return lane; the picker's deadline compare ends in its ranking tree. The 900 MHz
# grade's plan adds the completion ready from its pin and the die tracker's queue event stage.
set risks {
    group_table  through {fakeregfile_128x64 rdata_out}
    mshr_walk    through {fakeram_256x64 rd_out}
    return_lane  through {fakeram7_64x256 rd_out}
    picker_rank  to      u_issue_picker.u_tree.*
    ready_input  from    cpl_ready
    queue_event  to      u_die_tracker.event_queue_*
}
foreach {name kind what} $risks {
    if {$kind eq "through"} {
        lassign $what master pin
        set cells [get_cells -hierarchical -filter "ref_name == $master"]
        set pins [get_pins -of_objects $cells -filter "lib_pin_name =~ $pin*"]
        set option [list -through $pins]
    } elseif {$kind eq "from"} {
        set pins [get_ports $what]
        set option [list -from $pins]
    } else {
        set pins [get_pins -of_objects [get_cells $what] -filter "direction == input"]
        set option [list -to $pins]
    }
    if {![llength $pins]} {
        error "worst_paths: $name finds no pins"
    }
    set found [find_timing_paths -path_delay $delay {*}$option -group_path_count 1 -sort_by_slack]
    # In the test modes the read bound holds every macro read bit, so the read paths end there.
    if {![llength $found]} {
        lappend lines [format "%-7s %-6s %-5s %-4s no timed path" $mode $corner \
            [expr {$delay eq "max" ? "setup" : "hold"}] $name]
        continue
    }
    lappend lines [line $name [lindex $found 0]]
}

# Against sign-off
set tolerance 1.0
set worst_slack [expr {[lindex $ends 0 0] * 1e12}]
set apart [expr {$worst_slack - $signoff_slack}]
lappend lines [format "%-7s %-6s %-5s %-4s %8.1f | %.1f | %+.2f | %s" $mode $corner $check signoff $worst_slack \
    $signoff_slack $apart $figure_name]

set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {abs($apart) > $tolerance} {
    error [format "worst_paths: worst %s slack in %s at %s is %.2f ps from sign-off's %.1f ps, over %.1f ps" $check \
        $mode $corner $apart $signoff_slack $tolerance]
}
