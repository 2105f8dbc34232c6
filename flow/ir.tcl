# Static IR drop of each rail on the routed design, at 1.25 times the peak workload's power

source [file join [file dirname [info script]] common.tcl]

# Limit
# The requirement's 3% holds at 1.25 times the workload's power, so we scale every instance's power by that
# factor and compare the drop with 3% directly. Static drop is linear in current, so this equals 2.4% at the
# workload's own power, the bar of sign-off's ir check.
set power_scale 1.25
set limit_pct 3.0

# Stated macro power in mW, each macro accessed every cycle
array set stated_mw {
    fakeregfile_128x64 2.0
    fakeram_256x64 2.5
    fakeram7_64x256 3.5
}

# Routed design, typical views and extracted wires
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set lib_dir [file join $platform_dir lib NLDM]
foreach tag $vt_tags {
    set flavour [string map {R RVT L LVT SL SLVT} $tag]
    foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                   SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
        read_liberty [file join $lib_dir asap7sc7p5t_[format $group $flavour]]
    }
}
foreach master $macro_masters {
    read_liberty [file join $lib_dir $master.lib]
}
read_spef $::env(IR_SPEF)
set ::clock_tree_built 1
read_constraints

# Supply of the typical corner
set voltages {}
foreach library [get_libs *] {
    set conditions [$library default_operating_conditions]
    if {$conditions ne "NULL"} {
        lappend voltages [format %.3f [$conditions voltage]]
    }
}
set voltages [lsort -unique $voltages]
if {[llength $voltages] != 1} {
    error "ir: the typical libraries give supplies of {$voltages} V, not one"
}
set supply [lindex $voltages 0]

# Resistance of the top layers
# The kit gives M8 and M9 no resistance. We give them M7's 0.401 ohm per square from the kit's setRC.tcl,
# scaled by their own minimum width. They are thicker than M7 in the real process, so this overstates their
# share of the drop.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach layer_name {M8 M9} {
    set width [expr {double([[$tech findLayer $layer_name] getWidth]) / $dbu}]
    set_layer_rc -layer $layer_name -resistance [expr {0.401 / $width / 1000.0}]
}

# Activity of the workload run
# read_saif gives activity to the ports and the macro pins only. The run writes the netlist's own signals as
# nets of the design's scope, so each net's toggle count and high time go to every pin on that net.
set saif_path $::env(IR_SAIF)
set scope [split $::env(IR_SAIF_SCOPE) /]
read_saif -scope $::env(IR_SAIF_SCOPE) $saif_path

set clock_period [get_property [get_clocks clk] period]
set ticks_in_ps {fs 0.001 ps 1.0 ns 1000.0 us 1000000.0}
set header_pattern {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VERSION|VENDOR|DATE|DIVIDER)\M}
set net_pattern {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$}
set channel [open $saif_path]
set path {}
set tick_ps ""
set window_cycles ""
set annotated_pins 0
set unknown_nets {}
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$} $line -> count unit]} {
        set tick_ps [expr {$count * [dict get $ticks_in_ps $unit]}]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
        if {$tick_ps eq ""} {
            error "ir: $saif_path gives its DURATION before its TIMESCALE"
        }
        set window_cycles [expr {$duration * $tick_ps / $clock_period}]
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
        lappend path [string map {\\ {}} $name]
    } elseif {$line eq "(NET"} {
        lappend path NET
    } elseif {$line eq ")"} {
        set path [lrange $path 0 end-1]
    } elseif {[regexp $net_pattern $line -> name low high unknown toggles]} {
        if {$path ne [concat $scope NET]} {
            continue
        }
        if {$window_cycles eq ""} {
            error "ir: $saif_path gives a net before its DURATION"
        }
        set name [string map {\\ {}} $name]
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            lappend unknown_nets $name
            continue
        }
        set pins [get_pins -quiet -of_objects $net]
        if {![llength $pins]} {
            continue
        }
        set known [expr {$low + $high}]
        set duty [expr {$known > 0 ? double($high) / $known : 0.5}]
        set_power_activity -pins $pins -activity [expr {$toggles / $window_cycles}] -duty $duty -clock clk
        incr annotated_pins [llength $pins]
    } elseif {$line ne "" && ![regexp $header_pattern $line]} {
        error "ir: can't read line of $saif_path: $line"
    }
}
close $channel
if {[llength $unknown_nets]} {
    error "ir: [llength $unknown_nets] nets of the run are not in the design, such as [lrange $unknown_nets 0 4]"
}
set all_pins [llength [get_pins *]]
set annotated_share [expr {100.0 * $annotated_pins / $all_pins}]
if {$annotated_share < 95.0} {
    error [format "ir: the run gives activity to %.1f%% of the pins, under 95%%" $annotated_share]
}

# Power at the workload
report_power > [file join $results_dir power.rpt]
set power_json [file join $results_dir power.json]
report_power -format json > $power_json
set channel [open $power_json]
set text [read $channel]
close $channel
foreach group {Clock Total} {
    set pattern [format {"%s": \{[^\}]*"total": ([-0-9.e+]+)} $group]
    if {![regexp $pattern $text -> group_w($group)]} {
        error "ir: no $group power in $power_json"
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] [[$inst getMaster] getName]
    }
}
if {![dict size $macros]} {
    error "ir: no macro found"
}

set scene [sta::cmd_scene]
set instance_w {}
set cells_w 0.0
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set power [lindex [sta::instance_power $inst $scene] 3]
    if {$power > 0.0} {
        dict set instance_w $name $power
    }
    if {![dict exists $macros $name]} {
        set cells_w [expr {$cells_w + $power}]
    }
}

# Macro power
# Each macro counts its Liberty power plus the stated figure less what its Liberty gives for its clock pins,
# which is what sign-off counts. The clock part is the macro's internal power with every other pin held still.
# The register file's two clock pins already exceed its 2 mW, so it gets nothing more.
set macro_rows {}
set macro_liberty_w 0.0
set macro_counted_w 0.0
dict for {name master} $macros {
    if {![info exists stated_mw($master)]} {
        error "ir: macro $name of $master has no stated power"
    }
    set cell [get_cells $name]
    set liberty_w [lindex [sta::instance_power $cell $scene] 3]
    set still {}
    foreach pin [get_pins -of_objects $cell] {
        if {![llength [get_property $pin clocks]]} {
            lappend still $pin
        }
    }
    set_power_activity -pins $still -activity 0.0
    set clock_pins_w [lindex [sta::instance_power $cell $scene] 0]
    set counted_w [expr {$liberty_w + max(0.0, $stated_mw($master) / 1000.0 - $clock_pins_w)}]
    dict set instance_w $name $counted_w
    lappend macro_rows [list $name $master $liberty_w $clock_pins_w $counted_w]
    set macro_liberty_w [expr {$macro_liberty_w + $liberty_w}]
    set macro_counted_w [expr {$macro_counted_w + $counted_w}]
}
if {abs($cells_w + $macro_liberty_w - $group_w(Total)) > 0.01 * $group_w(Total)} {
    error "ir: the instances' power adds up to [format %.4g [expr {$cells_w + $macro_liberty_w}]] W, not to the\
        reported [format %.4g $group_w(Total)] W"
}
set workload_w [expr {$cells_w + $macro_counted_w}]

# Scaled power of every instance
set scaled_w 0.0
dict for {name power} $instance_w {
    set_pdnsim_inst_power -inst $name -power [expr {$power_scale * $power}]
    set scaled_w [expr {$scaled_w + $power_scale * $power}]
}

# Feed points
# The bumps are the grid's only feed. Each feed point becomes a 0.1 um source on its strap, a point in
# effect; a source as wide as the strap gives about 4% less drop.
set feed_size 0.1
set feed_points {VDD {} VSS {}}
set channel [open $::env(IR_BUMPS)]
set net_name ""
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || $line eq {[power.sources]}} {
        continue
    } elseif {[regexp {^(VDD|VSS) = \[$} $line -> net_name]} {
    } elseif {$line eq "\]"} {
        set net_name ""
    } elseif {$net_name ne "" && [regexp {^\["(\w+)", ([-0-9.]+), ([-0-9.]+)\],?$} $line -> layer x y]} {
        dict lappend feed_points $net_name [list $layer $x $y]
    } else {
        error "ir: can't read line of $::env(IR_BUMPS): $line"
    }
}
close $channel

# Analysis of each rail
set rails {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set top_level 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
            }
        }
    }
    set points [dict get $feed_points $net_name]
    if {![llength $points]} {
        error "ir: $::env(IR_BUMPS) has no feed point of $net_name"
    }
    set source_volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set vsrc_path [file join $results_dir $net_name.vsrc]
    set vsrc [open $vsrc_path w]
    foreach point $points {
        lassign $point layer x y
        if {[[$tech findLayer $layer] getRoutingLevel] != $top_level} {
            error "ir: feed point ($x, $y) of $net_name is on $layer, not on the net's top layer"
        }
        puts $vsrc "$x, $y, $feed_size, $source_volts"
    }
    close $vsrc

    set error_path [file join $results_dir $net_name.faults]
    file delete $error_path
    tee -variable messages [list analyze_power_grid -net $net_name -vsrc $vsrc_path \
        -voltage_file [file join $results_dir $net_name.voltage.csv] -error_file $error_path]
    if {[file exists $error_path] && [file size $error_path] > 0} {
        error "ir: the grid of $net_name has faults, listed in $error_path"
    }
    if {![regexp {Total power\s*:\s*(\S+) W} $messages -> analysed_w] ||
        ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $messages -> drop_v]} {
        error "ir: no total power or worst drop in the analysis of $net_name"
    }
    if {abs($analysed_w - $scaled_w) > 0.01 * $scaled_w} {
        error "ir: $net_name was analysed at [format %.4g $analysed_w] W, not at [format %.4g $scaled_w] W"
    }
    set drop_pct [expr {100.0 * $drop_v / $supply}]
    set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "MISS"}]
    dict set rails $net_name [list [expr {1000.0 * $drop_v}] $drop_pct $verdict [llength $points]]
}

# Results
set lines {}
lappend lines [format "ir: estimate on %s at the typical corner, %.3f V" $::env(IR_ODB) $supply]
lappend lines [format "ir: activity of %s over %.0f cycles of clk, on %d of %d pins (%.1f%%)" $saif_path \
    $window_cycles $annotated_pins $all_pins $annotated_share]
lappend lines [format "ir: workload power %.1f mW: cells %.1f mW (clock network %.1f mW), macros %.1f mW\
    (Liberty %.1f mW)" [expr {1000.0 * $workload_w}] [expr {1000.0 * $cells_w}] [expr {1000.0 * $group_w(Clock)}] \
    [expr {1000.0 * $macro_counted_w}] [expr {1000.0 * $macro_liberty_w}]]
lappend lines [format "ir: analysed at %.2f x the workload power, %.1f mW, against %.1f%% per rail" $power_scale \
    [expr {1000.0 * $scaled_w}] $limit_pct]
dict for {net_name figures} $rails {
    lassign $figures drop_mv drop_pct verdict point_count
    lappend lines [format "ir: %s worst drop %.1f mV, %.2f%% of %.3f V, from %d feed points: %s" $net_name $drop_mv \
        $drop_pct $supply $point_count $verdict]
}

set report [open [file join $results_dir ir.rpt] w]
foreach line $lines {
    puts $line
    puts $report $line
}
puts $report "\nMacro power in mW (Liberty, of it clock pins, counted)"
foreach row $macro_rows {
    lassign $row name master liberty_w clock_pins_w counted_w
    puts $report [format "%-28s %-20s %6.3f %6.3f %6.3f" $name $master [expr {1000.0 * $liberty_w}] \
        [expr {1000.0 * $clock_pins_w}] [expr {1000.0 * $counted_w}]]
}
close $report

# Figures and outlines for the pictures
set summary [open [file join $results_dir summary.txt] w]
puts $summary "supply $supply"
puts $summary "scale $power_scale"
puts $summary "limit_pct $limit_pct"
puts $summary [format "power_mw %.2f" [expr {1000.0 * $scaled_w}]]
dict for {net_name figures} $rails {
    puts $summary [format "drop %s %.3f %s" $net_name [lindex $figures 0] [lindex $figures 2]]
}
set die [$block getDieArea]
puts $summary [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach row $macro_rows {
    set box [[$block findInst [lindex $row 0]] getBBox]
    puts $summary [format "macro %s %s %.3f %.3f %.3f %.3f" {*}[lrange $row 0 1] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $summary

set verdict [expr {[lsearch -index 2 [dict values $rails] MISS] >= 0 ? "MISS" : "PASS"}]
puts "ir: $verdict"
if {$verdict ne "PASS"} {
    exit 1
}
