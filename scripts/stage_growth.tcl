# Cell census of one layout stage, and the nets and hold paths of its hold buffers

proc fail {message} {
    puts stderr "stage_growth: $message"
    exit 1
}

foreach name {GROWTH_DB GROWTH_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is unset"
    }
}
if {![file readable $::env(GROWTH_DB)]} {
    fail "can't read $::env(GROWTH_DB)"
}
if {[catch {read_db $::env(GROWTH_DB)} message]} {
    fail "$::env(GROWTH_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(GROWTH_DB) holds no block"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Census
# Fill and decap cells (CORE SPACER) and tap and end cells (CORE WELLTAP) are summed into one row each, since
# their number follows the free area and the row ends, not the logic. Tie cells are counted as cells.
set channel [open $::env(GROWTH_CELLS) w]
puts $channel "name\tmaster\tkind\tcount\tarea"
set spare {fill {0 0.0} tap {0 0.0}}
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch [$master getType] {
        CORE_SPACER { set kind fill }
        CORE_WELLTAP { set kind tap }
        BLOCK { set kind macro }
        default { set kind cell }
    }
    if {[dict exists $spare $kind]} {
        lassign [dict get $spare $kind] count total
        dict set spare $kind [list [incr count] [expr {$total + $area}]]
        continue
    }
    if {$kind eq "cell"} {
        incr counted
    }
    puts $channel [format "%s\t%s\t%s\t1\t%.6f" [$inst getName] [$master getName] $kind $area]
}
dict for {kind figures} $spare {
    puts $channel [format "*\t*\t%s\t%d\t%.6f" $kind {*}$figures]
}
close $channel
if {!$counted} {
    fail "no standard cells in $::env(GROWTH_DB)"
}
puts "stage_growth: $counted standard cells in $::env(GROWTH_DB)"

if {![info exists ::env(GROWTH_HOLD)] || $::env(GROWTH_HOLD) eq ""} {
    exit 0
}

# Timing for the hold trace
# The constraints are read as the repair after the tree reads them, and every case is lifted, as for its hold
# repair, so that the scan shift paths into SI are timed too.
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir common.tcl]
source [file join $flow_dir post_cts.tcl]
read_timing_views
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_tree_constraints
if {[info exists ::env(GROWTH_SPEF)] && $::env(GROWTH_SPEF) ne ""} {
    if {![file readable $::env(GROWTH_SPEF)]} {
        fail "can't read $::env(GROWTH_SPEF)"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(GROWTH_SPEF)
    }
}
lift_cases growth all

proc is_hold {inst} {
    return [string match {hold[0-9]*} [$inst getName]]
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Timing pin of a database pin, found by name
proc timing_pin {iterm} {
    get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Driver of a net: an instance pin or an input port, as {kind name object}
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName] $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
        }
    }
    return {none {} {}}
}

proc pin_class {kind object} {
    global scan_master
    if {$kind eq "port"} {
        return port
    }
    if {$kind eq "none"} {
        return undriven
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    set pin [[$object getMTerm] getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match TIE* [$master getName]]} {
        return tie
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
        return "clock gate"
    }
    if {[$master isSequential]} {
        if {[$master getName] eq $scan_master} {
            return "scan flop $pin"
        }
        return "flop $pin"
    }
    if {[is_buffer $inst]} {
        return buffer
    }
    return logic
}

# Origin of a driver: the first pin upstream that is not a buffer or an inverter
proc origin_of {kind name object} {
    for {set depth 0} {$kind eq "pin" && $depth < 32} {incr depth} {
        set inst [$object getInst]
        if {![is_buffer $inst]} {
            break
        }
        set net [[lindex [signal_pins $inst in] 0] getNet]
        if {$net eq "NULL"} {
            break
        }
        lassign [net_driver $net] kind name object
    }
    return [list $kind $name $object]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc distance {from to} {
    global dbu
    set a [$from getBBox]
    set b [$to getBBox]
    set dx [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2.0}]
    set dy [expr {abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2.0}]
    return [format "%.1f" [expr {($dx + $dy) / $dbu}]]
}

# Leaf and gate of a register clock pin: the driver of its net, and the first clock gate or port upstream
proc clock_source {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return {{} {}}
    }
    lassign [net_driver [$clock_pin getNet]] kind leaf object
    set gate $leaf
    for {set depth 0} {$kind eq "pin" && $depth < 64} {incr depth} {
        set driver [$object getInst]
        if {[$driver findITerm GCLK] ne "NULL"} {
            set gate [$driver getName]
            break
        }
        set net [[lindex [signal_pins $driver in] 0] getNet]
        lassign [net_driver $net] kind gate object
    }
    return [list [plain $leaf] [plain $gate]]
}

proc ps {seconds} {
    return [format "%.2f" [expr {$seconds * 1e12}]]
}

# Worst hold path at the fast corner into a pin, with the delay from a pin on the way (entry) to its end
# Path ends give seconds and pin properties the constraint unit (ps).
proc hold_figures {sta_pin entry} {
    set ends [find_timing_paths -path_delay min -to $sta_pin -corner fast]
    if {![llength $ends]} {
        return [lrepeat 8 {}]
    }
    set end [lindex $ends 0]
    set start_pin [$end startpoint]
    set entry_time ""
    foreach point [$end points] {
        if {[get_full_name [$point pin]] eq $entry} {
            set entry_time [$point arrival]
        }
        set end_time [$point arrival]
    }
    set start_db_pin [sta::sta_to_db_pin $start_pin]
    set launch ""
    if {$start_db_pin ne "NULL" && [[$start_db_pin getInst] findITerm CLK] ne "NULL"} {
        set launch [format "%.2f" [get_property [timing_pin [[$start_db_pin getInst] findITerm CLK]] arrival_min]]
    }
    return [list [get_full_name $start_pin] [ps [$end slack]] \
        [expr {$entry_time eq "" ? "" : [ps [expr {$end_time - $entry_time}]]}] \
        $launch [ps [$end target_clk_delay]] [ps [$end check_crpr]] [ps [$end margin]] $start_db_pin]
}

# Chains of hold buffers
# A chain starts at a hold buffer whose input is not driven by another hold buffer, and takes in every hold
# buffer downstream of it.
set holds {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        lappend holds $inst
    }
}
if {![llength $holds]} {
    fail "no hold buffers in $::env(GROWTH_DB)"
}

set channel [open $::env(GROWTH_HOLD) w]
puts $channel [join {root buffers driver driver_class origin origin_class load load_class startpoint slack_ps
    chain_ps launch_ps capture_ps crpr_ps hold_ps same_leaf same_gate distance_um} \t]
set chains 0
set members 0
foreach root $holds {
    set root_input [lindex [signal_pins $root in] 0]
    lassign [net_driver [$root_input getNet]] driver_kind driver_name driver
    if {$driver_kind eq "pin" && [is_hold [$driver getInst]]} {
        continue
    }
    incr chains
    set driver_class [pin_class $driver_kind $driver]
    lassign [origin_of $driver_kind $driver_name $driver] origin_kind origin_name origin
    set origin_class [pin_class $origin_kind $origin]

    # Buffers and loads of the chain
    set chain {}
    set loads {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        lappend chain $inst
        set net [[lindex [signal_pins $inst out] 0] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_hold [$iterm getInst]]} {
                lappend queue [$iterm getInst]
            } else {
                lappend loads [list pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads [list port [$bterm getName] $bterm]
        }
    }
    incr members [llength $chain]
    set entry "[$root getName]/[[$root_input getMTerm] getName]"

    # Hold path into each load
    foreach load $loads {
        lassign $load load_kind load_name load_object
        set sta_pin [expr {$load_kind eq "port" ? [get_ports $load_name] : [timing_pin $load_object]}]
        set figures [hold_figures $sta_pin $entry]
        set start_db_pin [lindex $figures end]
        set placement {{} {} {}}
        if {$load_kind eq "pin" && [lindex $figures 3] ne "" && [[$load_object getInst] findITerm CLK] ne "NULL"} {
            set launch_inst [$start_db_pin getInst]
            set capture_inst [$load_object getInst]
            lassign [clock_source $launch_inst] launch_leaf launch_gate
            lassign [clock_source $capture_inst] capture_leaf capture_gate
            set placement [list [expr {$launch_leaf eq $capture_leaf}] [expr {$launch_gate eq $capture_gate}] \
                [distance $launch_inst $capture_inst]]
        }
        puts $channel [join [list [$root getName] [llength $chain] [plain $driver_name] $driver_class \
            [plain $origin_name] $origin_class [plain $load_name] [pin_class $load_kind $load_object] \
            {*}[lrange $figures 0 end-1] {*}$placement] \t]
    }
}
close $channel
puts "stage_growth: $members hold buffers in $chains chains, $::env(GROWTH_HOLD)"
if {$members != [llength $holds]} {
    fail "[llength $holds] hold buffers, but the chains hold $members"
}

# Scan shift paths
# Every SI pin with the flop that feeds it, so that paths with and without hold buffers can be set side by side.
if {![info exists ::env(GROWTH_SCAN)] || $::env(GROWTH_SCAN) eq ""} {
    exit 0
}
set channel [open $::env(GROWTH_SCAN) w]
puts $channel [join {flop previous hold_buffers startpoint slack_ps path_ps launch_ps capture_ps crpr_ps hold_ps
    leaf gate previous_leaf previous_gate distance_um} \t]
set pairs 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master} {
        continue
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] eq "NULL"} {
        continue
    }

    # Previous flop, through hold and other buffers
    set buffers 0
    lassign [net_driver [$scan_input getNet]] kind name object
    while {$kind eq "pin" && [is_buffer [$object getInst]]} {
        incr buffers [is_hold [$object getInst]]
        lassign [net_driver [[lindex [signal_pins [$object getInst] in] 0] getNet]] kind name object
    }
    set figures [hold_figures [timing_pin $scan_input] [plain $name]]
    lassign [clock_source $inst] leaf gate
    set previous_clock {{} {}}
    set span ""
    if {$kind eq "pin"} {
        set previous_clock [clock_source [$object getInst]]
        set span [distance [$object getInst] $inst]
    }
    puts $channel [join [list [plain [$inst getName]] [plain $name] $buffers {*}[lrange $figures 0 end-1] \
        $leaf $gate {*}$previous_clock $span] \t]
    incr pairs
}
close $channel
puts "stage_growth: $pairs scan inputs, $::env(GROWTH_SCAN)"
if {!$pairs} {
    fail "no stitched scan inputs in $::env(GROWTH_DB)"
}
