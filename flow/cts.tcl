# Clock trees of clk and ring_clk, with the macro clock pins hung on the register leaves

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts.tcl]

read_stage 3_place
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The platform estimates clock wires at 51 ohm/um, well above the M5 that the tree is routed on.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]

# Port buffers
# Sign-off wants a buffer between every switching port and the logic. Clock inputs get theirs from the tree, and
# test_mode and scan_en are constant in every mode.
buffer_ports -inputs -outputs
detailed_placement

# Macro clock pins off the clock nets
# The tree builder puts macros on a tree of their own, clocked far ahead of the registers that talk to them, so
# their clock pins stay off the nets while the tree is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            dict lappend macro_pins [$inst getName] [list $iterm [clock_port_of $iterm]]
            $iterm disconnect
        }
    }
}

# Trees
# The tree builder's call stands behind CLOCK_TREE_SCRIPT, since its slew and skew bounds are not OpenROAD options.
if {![info exists ::env(CLOCK_TREE_SCRIPT)] || ![file exists $::env(CLOCK_TREE_SCRIPT)]} {
    error "cts: CLOCK_TREE_SCRIPT names no file"
}
source $::env(CLOCK_TREE_SCRIPT)

# Port of a clock net reached through buffers alone; empty behind a clock gate or any other cell
proc buffered_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
        if {![get_property $cell is_buffer]} {
            return ""
        }
        set inputs [lmap pin [[$driver getInst] getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Register leaves: buffers of the tree that drive register clock pins directly, by clock port
set leaves {}
foreach iterm [lmap pin [all_registers -clock_pins] { sta::sta_to_db_pin $pin }] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set leaf [$driver getInst]
        if {[dict exists $leaves [$leaf getName]]} {
            continue
        }
        set inputs [lmap input [$leaf getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
        if {[llength $inputs] == 1} {
            set port [buffered_port [[lindex $inputs 0] getNet]]
            if {$port ne ""} {
                dict set leaves [$leaf getName] [list $leaf $port]
            }
        }
    }
}
puts "cts: [dict size $leaves] register leaves"

# Macro clock buffers
# Each macro gets a buffer of its own, driven by the input net of the nearest leaf, so that the macro is clocked
# with the registers around it. A macro clock pin loads 25 fF, which would slow a shared leaf net.
set master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_report {}
dict for {name pins} $macro_pins {
    set inst [$block findInst $name]
    lassign [lindex $pins 0] first_pin port
    set pin_box [$first_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best_distance inf
    dict for {leaf_name entry} $leaves {
        lassign $entry leaf leaf_port
        if {$leaf_port ne $port} {
            continue
        }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $leaf
        }
    }
    if {$nearest eq ""} {
        error "cts: no register leaf of $port for the macro $name"
    }
    set base [string map {. _} $name]
    set buffer [odb::dbInst_create $block $master ${base}_clock_buffer]
    set clock_net [odb::dbNet_create $block ${base}_clock]
    $clock_net setSigType CLOCK
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            set source_net [[lindex [lmap input [$nearest getITerms] \
                { expr {[$input isInputSignal] ? $input : [continue]} }] 0] getNet]
            [$buffer findITerm [$mterm getName]] connect $source_net
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            [$buffer findITerm [$mterm getName]] connect $clock_net
        }
    }
    foreach entry $pins {
        [lindex $entry 0] connect $clock_net
    }

    # The buffer goes just outside the halo, level with the pins, on whichever side of the macro they lie.
    set macro_box [$inst getBBox]
    set gap [expr {round(($macro_halo + 0.5) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $gap}]
    }
    $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend macro_report [format "%-28s %-24s %2d pins, from %s" $name [$master getName] [llength $pins] \
        [$nearest getName]]
}
global_connect
detailed_placement
check_placement

# Scan chains in tree order
source [file join [file dirname [info script]] scan_restitch.tcl]

estimate_parasitics -placement
report_cts -out_file [file join $results_dir 4_1_cts.cts.rpt]
report_clock_figures 4_1_cts
set report [open [file join $results_dir 4_1_cts.clock.rpt] a]
puts $report "Macro clock buffers"
puts $report [join $macro_report \n]
close $report

save_stage 4_1_cts
