# Scan stitching by location after the first global placement

source [file join [file dirname [info script]] common.tcl]

read_stage 3_1_place_global

set block [ord::get_db_block]

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master} {
        continue
    }
    set port [clock_port_of [$inst findITerm CLK]]
    if {![info exists scan_chains($port)]} {
        error "stitch: [$inst getName] is clocked by '$port', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $x $y $inst]
}

# Scan ports
proc connect_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        # The RTL drives the scan outputs from tie cells, often through a port buffer. Once the port is taken,
        # the buffers and the tie that drove it have no load left, and go.
        set dead $old
        while {$dead ne "NULL" && ![llength [$dead getBTerms]]} {
            set loads [lmap pin [$dead getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            if {[llength $loads]} {
                break
            }
            set upstream "NULL"
            foreach pin [$dead getITerms] {
                set driver [$pin getInst]
                set master [[$driver getMaster] getName]
                if {[string match TIE* $master]} {
                    odb::dbInst_destroy $driver
                } elseif {[string match BUF* $master] || [string match INV* $master]} {
                    set inputs [lmap input [$driver getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
                    set upstream [[lindex $inputs 0] getNet]
                    odb::dbInst_destroy $driver
                }
            }
            if {![llength [$dead getITerms]] && $dead ne $old} {
                odb::dbNet_destroy $dead
            }
            set dead $upstream
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        } elseif {[$old getName] eq $name} {
            $old rename "${name}_unstitched"
        }
    }
    $bterm connect $net
    if {[$bterm getNet] ne $net} {
        error "scan_stitch: $name is not on the end of its chain"
    }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Chain order
# The flops of a clock are cut west to east into strips of equal count, one a chain. Within a strip the chain runs
# down and up columns of scan_column width, starting at the north edge where the scan pins are.
set chains {}
foreach port [lsort [dict keys $flops]] {
    set members [lsort -integer -index 0 [dict get $flops $port]]
    set count [llength $scan_chains($port)]
    set total [llength $members]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set order [serpentine [lrange $members $first $last]]
        dict set chains [lindex $scan_chains($port) $strip] [list $port $order]
    }
}

# Stitching
# Chains invert at every flop, since the scan flop has only QN.
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] port order
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }
    connect_port "scan_out\[$index\]" $previous
}

# Chain report
set report [open [file join $results_dir scan_chains.txt] w]
puts $report [format "%-6s %-9s %7s  %-40s %s" chain clock length first last]
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] port order
    puts $report [format "%-6d %-9s %7d  %-40s %s" $index $port [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
set stitched 0
foreach index [dict keys $chains] {
    incr stitched [llength [lindex [dict get $chains $index] 1]]
}
puts "3_2_place_stitch: [dict size $chains] chains, $stitched scan flops"

save_stage 3_2_place_stitch
