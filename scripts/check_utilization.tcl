# Utilization of a placed or routed DEF, against the bound of the layout settings

set misses 0

proc item {ok message} {
    global misses
    puts "[expr {$ok ? "PASS" : "MISS"}] utilization $message"
    if {!$ok} {
        incr misses
    }
}

proc finish {} {
    global misses
    exit [expr {$misses > 0}]
}

proc area {box} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# Anything that can't be read ends the check as a miss.
if {[catch {
    foreach name {CHECK_DEF CHECK_SETTINGS} {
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
    item 0 "inputs: $message"
    finish
}
set block [ord::get_db_block]

# Core from the rows
set rows [$block getRows]
if {![llength $rows]} {
    item 0 "no rows in $::env(CHECK_DEF)"
    finish
}
set row_area 0.0
set first [[lindex $rows 0] getBBox]
lassign [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] x0 y0 x1 y1
foreach row $rows {
    set box [$row getBBox]
    set row_area [expr {$row_area + [area $box]}]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_width [expr {double($x1 - $x0) / $dbu}]
set core_height [expr {double($y1 - $y0) / $dbu}]
set core_area [expr {$core_width * $core_height}]

# Cell areas
# Taps count as cells, since they take sites that logic can't use. Fill and decap only take what is left.
set totals {cell 0.0 tap 0.0 macro 0.0}
set counts {cell 0 tap 0 macro 0 fill 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getType] {
        BLOCK { set kind macro }
        CORE_WELLTAP { set kind tap }
        CORE_SPACER { set kind fill }
        default { set kind cell }
    }
    dict incr counts $kind
    if {$kind ne "fill"} {
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict set totals $kind [expr {[dict get $totals $kind] + $size}]
    }
}
if {![dict get $counts cell]} {
    item 0 "no standard cells in $::env(CHECK_DEF)"
    finish
}
set cell_area [expr {[dict get $totals cell] + [dict get $totals tap]}]
set macro_area [dict get $totals macro]
set free_area [expr {$core_area - $macro_area}]

puts [format "core %.2f x %.2f um, %.0f um2, of which rows %.0f um2" $core_width $core_height $core_area $row_area]
puts [format "standard cells %.0f um2 (%d cells, %d taps), macros %.0f um2 (%d), %d fill and decap cells left out" \
    $cell_area [dict get $counts cell] [dict get $counts tap] $macro_area [dict get $counts macro] \
    [dict get $counts fill]]

# Bound
# The settings give the starting utilization and the growth allowed for scan, repair buffers and taps. Without
# them only a utilization above 100% is a miss.
if {[info exists start_utilization] && [info exists utilization_growth]} {
    set bound [expr {$start_utilization + $utilization_growth}]
    set origin [format "start %.0f%% plus %.0f%%" [expr {100 * $start_utilization}] \
        [expr {100 * $utilization_growth}]]
} else {
    set bound 1.0
    set origin "no bound in $::env(CHECK_SETTINGS)"
}

set total [expr {($cell_area + $macro_area) / $core_area}]
item [expr {$total <= $bound}] [format "%.1f%% of the core, cells and macros, %s the bound of %.0f%% (%s)" \
    [expr {100 * $total}] [expr {$total <= $bound ? "within" : "above"}] [expr {100 * $bound}] $origin]
if {$free_area <= 0} {
    item 0 "the macros cover the whole core"
    finish
}
set free [expr {$cell_area / $free_area}]
item [expr {$free <= 1.0}] [format "%.1f%% of the core outside the macros, standard cells only" [expr {100 * $free}]]
set packed [expr {$cell_area / $row_area}]
item [expr {$packed <= 1.0}] [format "%.1f%% of the row area, standard cells only" [expr {100 * $packed}]]
finish
