# Scan chains stitched again in clock tree order, once the tree is built

set block [ord::get_db_block]

proc output_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Input pin of a buffer or inverter, empty for any other cell
# Setup repair can leave inverter pairs on a shift path, so inverters are passed like buffers.
proc repeater_input {inst} {
    global repeater_masters
    set master [[$inst getMaster] getName]
    if {![info exists repeater_masters($master)]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set repeater_masters($master) [expr {$cell ne "" && ([get_property $cell is_buffer] \
            || [get_property $cell is_inverter])}]
    }
    if {!$repeater_masters($master)} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Pin that takes the chain's last QN: the input of the port buffer, or the port itself
# The cell behind the last flop can be a functional gate that the shift path runs through, so the chain is cut
# over at the port's side and never at that gate.
proc chain_exit {index} {
    global block
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    set driver [output_of $net]
    if {$driver ne ""} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set input [repeater_input [$driver getInst]]
        if {![llength $loads] && [llength [$net getBTerms]] == 1 && $input ne ""} {
            return $input
        }
    }
    return $port
}

# Buffers and inverters from a net back towards its source, as long as they drive nothing else
proc remove_dead_repeaters {net} {
    set removed 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads]} {
            break
        }
        set driver [output_of $net]
        if {$driver eq ""} {
            break
        }
        set input [repeater_input [$driver getInst]]
        if {$input eq ""} {
            break
        }
        set upstream [$input getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
    return $removed
}

# Chain traced back from scan_out to scan_in through scan flops, buffers and inverters: the flops from scan_in on,
# the net on the first SI pin, the pin that the last flop drives towards scan_out, and the cells between flops
proc trace_chain {index} {
    global block scan_master
    set in_port "scan_in\[$index\]"
    set sink [$block findBTerm "scan_out\[$index\]"]
    set net [$sink getNet]
    if {$net eq "NULL"} {
        error "scan_restitch: scan_out\[$index\] is not connected"
    }
    set flops {}
    set entry ""
    set exit ""
    set links {}
    set seen {}
    while {1} {
        if {$net eq "NULL"} {
            error "scan_restitch: chain $index is open after [llength $flops] flops"
        }
        if {[dict exists $seen $net]} {
            error "scan_restitch: chain $index loops at net [$net getName]"
        }
        dict set seen $net 1
        if {$in_port in [lmap bterm [$net getBTerms] { $bterm getName }]} {
            break
        }
        set driver [output_of $net]
        if {$driver eq ""} {
            error "scan_restitch: net [$net getName] of chain $index has no driver"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $scan_master && [[$driver getMTerm] getName] eq "QN"} {
            if {![llength $flops]} {
                set exit $sink
            }
            set flops [linsert $flops 0 $inst]
            set sink [$inst findITerm SI]
            set net [$sink getNet]
            set entry $net
            continue
        }
        set sink [repeater_input $inst]
        if {$sink eq ""} {
            error "scan_restitch: net [$net getName] of chain $index is driven by [$inst getName], not a scan flop,\
                buffer or inverter"
        }
        if {[llength $flops]} {
            lappend links $inst
        }
        set net [$sink getNet]
    }
    if {![llength $flops]} {
        error "scan_restitch: chain $index has no flops"
    }
    return [list $flops $entry $exit $links]
}

# Flops grouped by a key, groups in serpentine order of their centres
proc group_order {flops keys} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [dict get $keys $flop] $flop
    }
    set items {}
    dict for {key members} $groups {
        set x 0
        set y 0
        foreach member $members {
            lassign [$member getLocation] member_x member_y
            incr x $member_x
            incr y $member_y
        }
        set count [llength $members]
        lappend items [list [expr {$x / $count}] [expr {$y / $count}] $members]
    }
    return [serpentine $items]
}

# Leaf and clock gate of a flop
# The leaf is the cell on the flop's clock net, and the gate the first cell above it that is neither a buffer nor
# an inverter, or the clock port.
proc clock_groups {flop} {
    set net [[$flop findITerm CLK] getNet]
    set leaf ""
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set port [[lindex $ports 0] getName]
            return [list [expr {$leaf eq "" ? $port : $leaf}] $port]
        }
        set driver [output_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {$leaf eq ""} {
            set leaf [$inst getName]
        }
        set input [repeater_input $inst]
        if {$input eq ""} {
            return [list $leaf [$inst getName]]
        }
        set net [$input getNet]
    }
    error "scan_restitch: no clock gate or clock port above [$flop getName]"
}

proc leaf_changes {flops flop_leaf} {
    set changes 0
    for {set position 1} {$position < [llength $flops]} {incr position} {
        if {[dict get $flop_leaf [lindex $flops $position]] ne [dict get $flop_leaf [lindex $flops $position-1]]} {
            incr changes
        }
    }
    return $changes
}

# Chains as stitched
set chain_clock {}
foreach clock [array names scan_chains] {
    foreach index $scan_chains($clock) {
        dict set chain_clock $index $clock
    }
}
set chain_indices [lsort -integer [dict keys $chain_clock]]
set traced {}
set flop_leaf {}
set flop_gate {}
foreach index $chain_indices {
    dict set traced $index [trace_chain $index]
    foreach flop [lindex [dict get $traced $index] 0] {
        lassign [clock_groups $flop] leaf gate
        dict set flop_leaf $flop $leaf
        dict set flop_gate $flop $gate
    }
}

# New order and stitching
# A chain takes its flops by clock gate, then by leaf buffer, then in the stitch's serpentine within the leaf, so
# that most shift paths launch and capture on one leaf and need no hold buffer. Gates and leaves are ordered by the
# serpentine of their centres. The flops, the scan ports and the port buffers stay, and only SI pins move.
set changes_before 0
set changes_after 0
set removed 0
set chains {}
foreach index $chain_indices {
    lassign [dict get $traced $index] flops entry exit links
    set order {}
    foreach gate_members [group_order $flops $flop_gate] {
        foreach leaf_members [group_order $gate_members $flop_leaf] {
            lappend order {*}[serpentine [lmap flop $leaf_members { list {*}[$flop getLocation] $flop }]]
        }
    }

    set link_nets {}
    foreach repeater $links {
        lappend link_nets [[output_of_inst $repeater] getName]
    }

    set previous $entry
    foreach flop $order {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set exit [chain_exit $index]
    set old_tail [$exit getNet]
    $exit disconnect
    $exit connect $previous

    # Buffers and inverters that only drove an SI pin or the old way out are left without loads, so they go with
    # their nets. A gate that also has functional loads stays.
    foreach name [lappend link_nets [$old_tail getName]] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            incr removed [remove_dead_repeaters $net]
        }
    }

    set before [leaf_changes $flops $flop_leaf]
    set after [leaf_changes $order $flop_leaf]
    incr changes_before $before
    incr changes_after $after
    dict set chains $index [list $flops $order]
    puts [format "scan_restitch: chain %2d, %4d flops, leaf changes %4d before, %4d after" $index [llength $order] \
        $before $after]
}

# Chains traced again
# A chain must keep its flops and reach its scan_out, and a scan flop may sit on one chain only.
set chain_of {}
foreach index $chain_indices {
    lassign [dict get $chains $index] flops order
    set restitched [lindex [trace_chain $index] 0]
    if {[lsort [lmap flop $restitched { $flop getName }]] ne [lsort [lmap flop $flops { $flop getName }]]} {
        error "scan_restitch: chain $index has [llength $restitched] flops after the restitch, [llength $flops]\
            before, or other flops"
    }
    if {$restitched ne $order} {
        error "scan_restitch: chain $index does not run in the new order"
    }
    foreach flop $restitched {
        if {[dict exists $chain_of $flop]} {
            error "scan_restitch: [$flop getName] is on chains [dict get $chain_of $flop] and $index"
        }
        dict set chain_of $flop $index
    }
}
set loose 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_master && ![dict exists $chain_of $inst]} {
        incr loose
    }
}
if {$loose} {
    error "scan_restitch: $loose scan flops are on no chain"
}

# Chain list, in the stitch's format
set report [open [file join $results_dir 4_1_cts.scan_chains.txt] w]
puts $report [format "%-6s %-9s %7s  %-40s %s" chain clock length first last]
foreach index $chain_indices {
    set order [lindex [dict get $chains $index] 1]
    puts $report [format "%-6d %-9s %7d  %-40s %s" $index [dict get $chain_clock $index] [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts "4_1_cts: [llength $chain_indices] chains restitched, [dict size $chain_of] scan flops, leaf changes\
    $changes_before before and $changes_after after, $removed buffers and inverters removed"
