# Share of SLVT cells in a placed or routed DEF, against the specification's limit of 25% of cells

set slvt_limit 25.0

proc finish {ok message} {
    puts "[expr {$ok ? "PASS" : "MISS"}] cell_share $message"
    exit [expr {!$ok}]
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
    finish 0 "inputs: $message"
}

# Count by flavour
# Macros have no flavour. Fill, decap and tap cells are left out because they hold no logic and their number
# follows the free area, so counting them would dilute the share.
set counted 0
set left_out {macro 0 fill 0 tap 0}
set flavours {}
foreach tag $vt_tags {
    dict set flavours $tag 0
}
set strange {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    switch [$master getType] {
        BLOCK { dict incr left_out macro; continue }
        CORE_SPACER { dict incr left_out fill; continue }
        CORE_WELLTAP { dict incr left_out tap; continue }
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag] || ![dict exists $flavours $tag]} {
        lappend strange [$master getName]
        continue
    }
    dict incr flavours $tag
    incr counted
}

if {[llength $strange]} {
    finish 0 "[llength $strange] cells of no known flavour, such as [lrange [lsort -unique $strange] 0 4]"
}
if {!$counted} {
    finish 0 "no standard cells in $::env(CHECK_DEF)"
}

puts [format "%d standard cells counted: logic, flops, clock gates, buffers and tie cells" $counted]
puts [format "left out: %d macros, %d fill and decap cells, %d tap cells" \
    [dict get $left_out macro] [dict get $left_out fill] [dict get $left_out tap]]
dict for {tag count} $flavours {
    puts [format "  %-4s %7d  %5.1f%%" $tag $count [expr {100.0 * $count / $counted}]]
}
set share [expr {100.0 * [dict get $flavours SL] / $counted}]
finish [expr {$share <= $slvt_limit}] [format "SLVT %.2f%% of %d cells (at most %.0f%%)" $share $counted $slvt_limit]
