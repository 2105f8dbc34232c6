# Holds a placed DEF and the layout settings to the floorplan and scan targets

set misses 0

proc item {ok name detail} {
    global misses
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
    if {!$ok} {
        incr misses
    }
}

proc finish {} {
    global misses
    if {$misses} {
        puts "check_floorplan: $misses misses"
        exit 1
    }
    puts "check_floorplan: all items met"
    exit 0
}

# Anything that can't be read ends the check as a miss.
if {[catch {
    foreach name {CHECK_DEF CHECK_SETTINGS CHECK_CHAINS CHECK_BUMPS} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            error "$name is unset or unreadable"
        }
    }
    source $::env(CHECK_SETTINGS)
    read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
    foreach tag $vt_tags {
        read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
    }
    foreach master $macro_masters {
        read_lef [file join $platform_dir lef $master.lef]
    }
    read_def $::env(CHECK_DEF)
} message]} {
    item 0 inputs $message
    finish
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set halo [expr {round($macro_halo * $dbu)}]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Utilization
set core [$block getCoreArea]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
set ceiling [expr {$start_utilization + $utilization_growth}]
item [expr {$utilization >= $start_utilization - 0.02 && $utilization <= $ceiling}] utilization \
    [format "%.1f%% of the core (start %.0f%%, at most %.0f%%)" [expr {100 * $utilization}] \
        [expr {100 * $start_utilization}] [expr {100 * $ceiling}]]
item [expr {abs($die_width - $aspect_ratio * $die_height) < 0.01}] outline \
    [format "%.2f x %.2f um" $die_width $die_height]

# Macros on their edges, mirrored in facing pairs
item [expr {[llength $macros] == 10}] macro_count "[llength $macros] macros"
foreach master $macro_masters {
    set row {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master} {
            lappend row [list [[$inst getBBox] xMin] $inst]
        }
    }
    set row [lmap entry [lsort -integer -index 0 $row] { lindex $entry 1 }]
    set index 0
    foreach inst $row {
        set box [$inst getBBox]
        set name [$inst getName]
        set flush [expr {$macro_edge($master) eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
        item $flush flush "$name on the $macro_edge($master) edge"
        set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
        item [expr {[$inst getOrient] eq $expected}] orientation \
            "$name [$inst getOrient], pins [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]"
        if {$index % 2 == 1} {
            set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            item [expr {$channel >= 2 * $macro_halo + 2.0}] pin_channel \
                [format "%.2f um between %s and %s" $channel [$previous getName] $name]
        }
        set previous $inst
        incr index
    }
}
set gap_west [expr {round(($centre_x - $north_centre_gap / 2.0) * $dbu)}]
set gap_east [expr {round(($centre_x + $north_centre_gap / 2.0) * $dbu)}]
set crowding {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] > $gap_west && [$box xMin] < $gap_east && [$box yMax] == [$die yMax]} {
        lappend crowding [$inst getName]
    }
}
item [expr {![llength $crowding]}] north_centre "free over [format %.1f $north_centre_gap] um $crowding"

# Keep-outs
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max([$die xMin], [$box xMin] - $halo)}]
    set y0 [expr {max([$die yMin], [$box yMin] - $halo)}]
    set x1 [expr {min([$die xMax], [$box xMax] + $halo)}]
    set y1 [expr {min([$die yMax], [$box yMax] + $halo)}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
            set covered 1
        }
    }
    set rows 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
            incr rows
        }
    }
    item [expr {$covered && !$rows}] keep_out \
        "[$inst getName]: [expr {$covered ? "blockage" : "no blockage"}], $rows rows within [format %.2f $macro_halo] um"
}

# Pins
set pin_count {}
set north_macros [lmap inst $macros { expr {[[$inst getBBox] yMax] == [$die yMax] ? $inst : [continue]} }]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set group ""
    foreach candidate $pin_groups {
        foreach pattern [lindex $candidate 2] {
            if {$group eq "" && [string match $pattern $name]} {
                set group $candidate
            }
        }
    }
    set pins [$bterm getBPins]
    if {$group eq "" || ![llength $pins]} {
        item 0 pin "$name belongs to no group or has no shape"
        continue
    }
    lassign $group edge part
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set on_edge [switch $edge {
        west { expr {[$box xMin] == [$die xMin]} }
        east { expr {[$box xMax] == [$die xMax]} }
        north { expr {[$box yMax] == [$die yMax]} }
    }]
    set in_part [switch $part {
        upper { expr {$y >= $centre_y} }
        lower { expr {$y <= $centre_y} }
        west { expr {$x <= $centre_x - $north_centre_gap / 2.0} }
        east { expr {$x >= $centre_x + $north_centre_gap / 2.0} }
        centre { expr {abs($x - $centre_x) <= $north_centre_gap / 2.0} }
    }]
    set layers [expr {$edge eq "north" ? $pin_layers(vertical) : $pin_layers(horizontal)}]
    set over {}
    if {$edge eq "north"} {
        foreach inst $north_macros {
            if {[$box xMax] > [[$inst getBBox] xMin] && [$box xMin] < [[$inst getBBox] xMax]} {
                lappend over [$inst getName]
            }
        }
    }
    if {!$on_edge || !$in_part || $layer ni $layers || [llength $over]} {
        item 0 pin [format "%s at (%.2f, %.2f) on %s, wanted the %s part of the %s edge on %s %s" \
            $name $x $y $layer $part $edge $layers $over]
    } else {
        dict incr pin_count "$edge $part"
    }
}
dict for {place count} $pin_count {
    item 1 pins "$count ports on the [lindex $place 0] edge, [lindex $place 1] part"
}

# Routing layers
# M7 is the specification's top signal layer.
set tech [ord::get_db_tech]
set highest_signal [[$tech findLayer M7] getRoutingLevel]
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
    set level [[$tech findLayer [lindex $range 1]] getRoutingLevel]
    item [expr {$level <= $highest_signal}] routing "$name [join $range -]"
}
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] ni {POWER GROUND} && $level > $highest_signal} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
item [expr {![llength $high_pins]}] pin_layers "[llength $high_pins] signal pins above M7 [lrange $high_pins 0 4]"

# Scan chains, traced through the netlist
proc driven_loads {net} {
    return [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
}

# Scan inputs and the given port reached from a net, directly or through buffers and inverters
proc scan_successors {net port_name {depth 0}} {
    global scan_flops
    set found {}
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port_name] >= 0} {
        lappend found [list port $port_name]
    }
    foreach load [driven_loads $net] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI" && [dict exists $scan_flops [$inst getName]]} {
            lappend found [list flop $inst]
            continue
        }
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
        if {$depth < 16 && [llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
            lappend found {*}[scan_successors [[lindex $outputs 0] getNet] $port_name [expr {$depth + 1}]]
        }
    }
    return $found
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
        if {[llength $driver] != 1} {
            return ""
        }
        set inst [[lindex $driver 0] getInst]
        set clock_pin [$inst findITerm CLK]
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set reported {}
if {[catch {
    set chain_file [open $::env(CHECK_CHAINS)]
    gets $chain_file
    while {[gets $chain_file line] >= 0} {
        if {[llength $line] >= 3} {
            dict set reported [lindex $line 0] [lindex $line 2]
        }
    }
    close $chain_file
} message]} {
    item 0 chain_report $message
}
set lengths {}
foreach clock [lsort [array names scan_chains]] {
    foreach index $scan_chains($clock) {
        set port [$block findBTerm "scan_in\[$index\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set length 0
        set clocks {}
        set fault ""
        while {$fault eq ""} {
            if {$net eq "NULL"} {
                set fault "broken after $length flops"
                break
            }
            set next [scan_successors $net "scan_out\[$index\]"]
            if {[llength $next] != 1} {
                set fault "[llength $next] scan successors after $length flops"
                break
            }
            lassign [lindex $next 0] kind inst
            if {$kind eq "port"} {
                break
            }
            if {[dict get $scan_flops [$inst getName]]} {
                set fault "[$inst getName] is in two chains"
                break
            }
            dict set scan_flops [$inst getName] 1
            incr length
            dict incr clocks [clock_port [$inst findITerm CLK]]
            foreach pattern $sync_registers {
                if {[string match $pattern [$inst getName]]} {
                    set fault "synchronizer [$inst getName] in the chain"
                }
            }
            set net [[$inst findITerm QN] getNet]
        }
        set ok [expr {$fault eq "" && [dict keys $clocks] eq [list $clock]}]
        if {[dict exists $reported $index] && [dict get $reported $index] != $length} {
            set ok 0
            set fault "the chain report says [dict get $reported $index]"
        }
        item $ok chain "$index on $clock: $length flops, clocks [dict keys $clocks] $fault"
        if {$clock eq "clk"} {
            lappend lengths $length
        }
    }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
item [expr {[llength $lengths] == [llength $scan_chains(clk)] && $spread >= 0 && $spread <= $scan_balance}] chain_balance \
    "[llength $lengths] chains on clk, lengths within $spread flops"
set loose [lmap {name used} $scan_flops { expr {$used ? [continue] : $name} }]
item [expr {![llength $loose]}] chain_cover \
    "[dict size $scan_flops] scan flops, [llength $loose] outside the chains [lrange $loose 0 4]"

# Bump feed points
if {[catch {
    set toml [open $::env(CHECK_BUMPS)]
    set points {VDD {} VSS {}}
    set current ""
    while {[gets $toml line] >= 0} {
        if {[regexp {^(VDD|VSS) = \[} $line -> net_name]} {
            set current $net_name
        } elseif {[regexp {^\s*\["(M[0-9])", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer x y]} {
            dict lappend points $current [list $layer $x $y]
        }
    }
    close $toml
} message]} {
    item 0 bumps $message
    finish
}
set rows [expr {int(floor(($centre_y - $bump_pad / 2.0) / $bump_pitch))}]
set columns [expr {int(floor(($centre_x - $bump_pad / 2.0) / $bump_pitch))}]
set bump_count 0
set bump_faults {}
for {set row -$rows} {$row <= $rows} {incr row} {
    for {set column -$columns} {$column <= $columns} {incr column} {
        set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {$centre_x + $column * $bump_pitch}]
        set y [expr {$centre_y + $row * $bump_pitch}]
        set found 0
        foreach point [dict get $points $net_name] {
            lassign $point layer px py
            if {abs($px - $x) <= $bump_pad / 2.0 && abs($py - $y) <= $bump_pad / 2.0} {
                incr found
            }
        }
        if {!$found} {
            lappend bump_faults [format "no %s point at (%.2f, %.2f)" $net_name $x $y]
        }
        incr bump_count
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach point [dict get $points $net_name] {
        lassign $point layer px py
        set on_strap 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                if {[um [$box xMin]] <= $px && $px <= [um [$box xMax]] && [um [$box yMin]] <= $py && $py <= [um [$box yMax]]} {
                    set on_strap 1
                }
            }
        }
        if {!$on_strap} {
            lappend bump_faults "$net_name point ($px, $py) is on no $layer strap of its net"
        }
    }
}
item [expr {![llength $bump_faults]}] bumps \
    "$bump_count bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points\
    [lrange $bump_faults 0 3]"

finish
