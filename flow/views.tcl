# Hand-off views of the routed block, one step a run as VIEWS_STEP names it

source [file join [file dirname [info script]] common.tcl]

set view_dir $::env(VIEWS_DIR)
set design line_scheduler

# Liberty of one corner
# The macros have a typical view only, which the flow reads at every corner.
proc read_corner_liberty {corner} {
    global platform_dir vt_tags macro_masters
    set process [dict get {slow SS fast FF} $corner]
    set lib_dir [file join $platform_dir lib NLDM]
    define_corners $corner
    foreach tag $vt_tags {
        set flavour [string map {R RVT L LVT SL SLVT} $tag]
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_[format $group $flavour $process]]
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner [file join $lib_dir $master.lib]
    }
}

# Clock-to-output delays and minimum periods of a timing model, the first entry of each table, in ps
proc model_figures {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set figures {rising_edge {} minimum_period {}}
    foreach group [lrange [split [string map [list "timing() \{" \x01] $text] \x01] 1 end] {
        foreach kind {rising_edge minimum_period} {
            set table {(?:cell|rise|fall)_(?:rise|fall|constraint)\([^)]*\) \{\s*values\("([-0-9.]+)}
            if {[string match "*timing_type : $kind;*" $group] && [regexp $table $group -> value]} {
                dict lappend figures $kind $value
            }
        }
    }
    dict for {kind values} $figures {
        if {![llength $values]} {
            error "views: no $kind arc in $path"
        }
    }
    return $figures
}

# A length in DBU as microns, without trailing zeros
proc microns {value} {
    string trimright [string trimright [format %.4f [ord::dbu_to_microns $value]] 0] .
}

proc micron_rect {x0 y0 x1 y1} {
    lmap value [list $x0 $y0 $x1 $y1] { microns $value }
}

# {layer rects} of the supply nets' shapes on the given layers, in microns. A via's cover on those layers is kept
# only where it is not inside a strap.
proc top_layer_shapes {layers} {
    set wires {}
    set covers {}
    foreach layer $layers {
        dict set wires $layer {}
        dict set covers $layer {}
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set layer [[$box getTechLayer] getName]
                    if {$layer in $layers} {
                        dict lappend wires $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach cover [$via getBoxes] {
                    set layer [[$cover getTechLayer] getName]
                    if {$layer in $layers} {
                        dict lappend covers $layer [list [expr {$x + [$cover xMin]}] [expr {$y + [$cover yMin]}] \
                            [expr {$x + [$cover xMax]}] [expr {$y + [$cover yMax]}]]
                    }
                }
            }
        }
    }
    set shapes {}
    foreach layer $layers {
        set kept [dict get $wires $layer]
        foreach cover [lsort -unique [dict get $covers $layer]] {
            lassign $cover x0 y0 x1 y1
            set inside 0
            foreach wire [dict get $wires $layer] {
                lassign $wire wx0 wy0 wx1 wy1
                if {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend kept $cover
            }
        }
        dict set shapes $layer [lsort -unique [lmap rect $kept { micron_rect {*}$rect }]]
    }
    return $shapes
}

# Rewrites the OBS section of an abstract with the given layers' rects in place of what it held for them
proc replace_obstructions {path shapes} {
    set channel [open $path]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set text {}
    set section ""
    set layer ""
    foreach line $lines {
        if {$section eq "" && $line eq "  OBS"} {
            set section obs
        } elseif {$section eq "obs" && $line eq "  END"} {
            dict for {name rects} $shapes {
                if {![llength $rects]} {
                    continue
                }
                lappend text "    LAYER $name ;"
                foreach rect $rects {
                    lappend text "     RECT  [join $rect] ;"
                }
            }
            set section done
        } elseif {$section eq "obs" && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
            if {[dict exists $shapes $layer]} {
                continue
            }
        } elseif {$section eq "obs" && [dict exists $shapes $layer]} {
            continue
        }
        lappend text $line
    }
    if {$section ne "done"} {
        error "views: no OBS section in $path"
    }
    set channel [open $path w]
    puts $channel [join $text \n]
    close $channel
}

# Signal and supply terminals of a block or a master: {name {direction use {layer x0 y0 x1 y1} ...}}, in microns
proc block_terminals {block} {
    set terminals {}
    foreach bterm [$block getBTerms] {
        set rects {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend rects [list [[$box getTechLayer] getName] \
                    {*}[micron_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
        dict set terminals [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] {*}[lsort $rects]]
    }
    return $terminals
}

proc master_terminals {master} {
    set terminals {}
    foreach mterm [$master getMTerms] {
        set rects {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend rects [list [[$box getTechLayer] getName] \
                    {*}[micron_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
        dict set terminals [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] {*}[lsort $rects]]
    }
    return $terminals
}

# Setup and hold WNS in ps of the loaded design, as the constraints' writer and their read-back report them
proc mode_slack {} {
    format "setup %.2f hold %.2f" [worst_slack -max] [worst_slack -min]
}

switch $::env(VIEWS_STEP) {
    layout {
        read_db $::env(VIEWS_ODB)

        # Abstract
        # The writer blocks every layer in use over the whole outline. That is right for M1 to M7, which hold
        # the block's signals, but M8 and M9 hold only the supply straps, so we give them the straps' own shapes
        # and the chip can route in the gaps between them.
        set lef [file join $view_dir $design.lef]
        write_abstract_lef -bloat_occupied_layers $lef
        set straps [top_layer_shapes {M8 M9}]
        replace_obstructions $lef $straps
        puts [format "views: abstract written, %d M8 and %d M9 supply shapes in place of their full blockages" \
            [llength [dict get $straps M8]] [llength [dict get $straps M9]]]

        # Netlists
        # The netlist with supplies keeps every instance for LVS at the top. The plain one is for timing and
        # simulation, so fill, decap and tap cells are taken out of the loaded design before it is written.
        write_verilog -include_pwr_gnd [file join $view_dir $design.pg.v]
        set removed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        write_verilog [file join $view_dir $design.v]
        puts "views: netlists written, $removed fill and tap cells left out of $design.v"
    }

    timing {
        # Only this corner's libraries are loaded, because with the slow corner in the same session the fast model
        # takes slow figures (its minimum period here), which would hide misses at the top.
        set corner $::env(VIEWS_CORNER)
        read_db $::env(VIEWS_ODB)
        read_corner_liberty $corner
        read_spef -corner $corner $::env(VIEWS_SPEF)

        # The port budgets count from the mean clock arrival of the built tree, so the tree is marked built and
        # the parasitics are in before the constraints are read.
        set ::clock_tree_built 1
        read_constraints

        set model [file join $view_dir ${design}_$corner.lib]
        write_timing_model -corner $corner -library_name ${design}_$corner $model
        puts [format "views: %s model written, setup WNS %.1f ps, hold WNS %.1f ps with ideal input slews" \
            $corner [worst_slack -max] [worst_slack -min]]
    }

    constraints {
        # Each mode's constraints as the block is timed at the slow corner, with the port budgets fixed to the
        # register clock pin that the built tree puts nearest the mean arrival
        set mode $::env(VIEWS_MODE)
        read_db $::env(VIEWS_ODB)
        read_corner_liberty slow
        read_spef -corner slow $::env(VIEWS_SPEF)
        set ::clock_tree_built 1
        read_constraints
        write_sdc [file join $view_dir ${design}_$mode.sdc]
        set slack [mode_slack]
        set channel [open [file join $view_dir sdc_$mode.slack] w]
        puts $channel $slack
        close $channel
        puts "views: $mode constraints written, $slack ps (slow)"
    }

    check-lef {
        # Terminals, outline and top layer shapes of the routed block, then the abstract alone in a fresh database
        read_db $::env(VIEWS_ODB)
        set block [ord::get_db_block]
        set expected [block_terminals $block]
        set die [$block getDieArea]
        set die_size [list [microns [$die dx]] [microns [$die dy]]]
        set straps [top_layer_shapes {M8 M9}]
        ord::clear

        read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
        read_lef [file join $view_dir $design.lef]
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
            error "views: $design.lef holds no block $design"
        }

        # Outline against the routed die and the frozen figure
        set size [list [microns [$master getWidth]] [microns [$master getHeight]]]
        if {$size != $die_size || [lindex $size 0] != [lindex $frozen_outline 0]
                || [lindex $size 1] != [lindex $frozen_outline 1]} {
            error "views: the abstract is [join $size { x }] um, the routed die [join $die_size { x }] um and the\
                frozen outline [join $frozen_outline { x }] um"
        }

        # Every terminal with its direction, use, layers and shapes
        set found [master_terminals $master]
        set problems {}
        dict for {name terminal} $expected {
            if {![dict exists $found $name]} {
                lappend problems "$name is missing"
            } elseif {[dict get $found $name] ne $terminal} {
                lappend problems "$name is [dict get $found $name] in the abstract and $terminal in the layout"
            }
        }
        foreach name [dict keys $found] {
            if {![dict exists $expected $name]} {
                lappend problems "$name is not in the layout"
            }
        }
        if {[llength $problems]} {
            error "views: [llength $problems] pins differ between $design.lef and the routed block, such as\
                [join [lrange $problems 0 2] {, }]"
        }

        # Obstructions: the whole outline on every routing layer up to M7, the supply shapes on M8 and M9
        set blocked {}
        foreach box [$master getObstructions] {
            dict lappend blocked [[$box getTechLayer] getName] \
                [micron_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            set covered 0
            foreach rect [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}] {
                lassign $rect x0 y0 x1 y1
                if {$x0 <= 0 && $y0 <= 0 && $x1 >= [lindex $size 0] && $y1 >= [lindex $size 1]} {
                    set covered 1
                }
            }
            if {!$covered} {
                error "views: $layer is not blocked over the whole outline in $design.lef"
            }
        }
        dict for {layer rects} $straps {
            set written [expr {[dict exists $blocked $layer] ? [lsort -unique [dict get $blocked $layer]] : {}}]
            if {$written ne $rects} {
                error "views: $design.lef holds [llength $written] obstructions on $layer, the layout\
                    [llength $rects] supply shapes"
            }
        }
        set signal_pins 0
        foreach terminal [dict values $found] {
            incr signal_pins [expr {[lindex $terminal 1] eq "SIGNAL"}]
        }
        puts [format "views: %s.lef matches the routed block, %s x %s um, %d signal and %d supply pins,\
            M1 to M7 blocked, %d M8 and %d M9 obstructions on the supply straps" $design {*}$size $signal_pins \
            [expr {[dict size $found] - $signal_pins}] [llength [dict get $straps M8]] [llength [dict get $straps M9]]]
    }

    check-abstract {
        set corner $::env(VIEWS_CORNER)
        read_physical_views
        read_lef [file join $view_dir $design.lef]
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
            error "views: $design.lef holds no block $design"
        }
        read_liberty [file join $view_dir ${design}_$corner.lib]

        # Signal pins of the abstract against the ports of the model
        set lef_pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend lef_pins [list [$mterm getName] [string tolower [$mterm getIoType]]]
            }
        }
        set lib_pins {}
        foreach port [get_lib_pins ${design}_$corner/$design/*] {
            lappend lib_pins [list [get_name $port] [string map {bidirect inout} [get_property $port direction]]]
        }
        set only_lef [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
        set only_lib [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
        if {[llength $only_lef] || [llength $only_lib]} {
            error "views: pins differ, abstract only [lrange $only_lef 0 4], model only [lrange $only_lib 0 4]"
        }

        # A fast model written in a session that also holds the slow corner takes slow figures.
        set figures [model_figures [file join $view_dir ${design}_$corner.lib]]
        set delays [dict get $figures rising_edge]
        set periods [dict get $figures minimum_period]
        if {$corner ne "slow"} {
            set slow [model_figures [file join $view_dir ${design}_slow.lib]]
            foreach kind {rising_edge minimum_period} {
                set latest [tcl::mathfunc::max {*}[dict get $figures $kind]]
                set slow_latest [tcl::mathfunc::max {*}[dict get $slow $kind]]
                if {$latest >= $slow_latest} {
                    error "views: the $corner model's $kind reaches $latest ps, the slow model's $slow_latest ps"
                }
            }
        }
        puts [format "views: %s model and abstract agree on %d signal pins, %.2f x %.2f um,\
            clock-to-output %.0f to %.0f ps, minimum periods %s ps" $corner [llength $lef_pins] \
            [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
            [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
            [lmap period $periods { format %.0f $period }]]
    }

    check-constraints {
        # One mode's constraints on the plain netlist and its parasitics must time it as the writing session did.
        set mode $::env(VIEWS_MODE)
        read_physical_views
        read_corner_liberty slow
        read_verilog [file join $view_dir $design.v]
        link_design $design
        read_spef [file join $view_dir $design.spef]
        read_constraints
        set channel [open [file join $view_dir sdc_$mode.slack]]
        set written [string trim [read $channel]]
        close $channel
        # The SDC holds its delays to 0.1 fs, so the WNS must come back to within its last printed digit.
        set slack [mode_slack]
        foreach {name value} $slack {name_written value_written} $written {
            if {$name ne $name_written || abs($value - $value_written) > 0.01} {
                error "views: ${design}_$mode.sdc reads back as $slack ps, written as $written ps"
            }
        }
        puts "views: ${design}_$mode.sdc read back on $design.v, $slack ps (slow) as written"
    }

    check-netlist {
        # The plain netlist with its parasitics
        read_physical_views
        read_corner_liberty slow
        read_verilog [file join $view_dir $design.v]
        link_design $design
        read_spef [file join $view_dir $design.spef]
        puts [format "views: %s.v linked with %d instances and %d ports" \
            $design [llength [get_cells *]] [llength [get_ports *]]]

        # The netlist with supplies, which is linked from the LEF views alone
        read_verilog [file join $view_dir $design.pg.v]
        link_design $design
        set unpowered 0
        foreach inst [[ord::get_db_block] getInsts] {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                    incr unpowered
                }
            }
        }
        if {$unpowered} {
            error "views: $unpowered supply pins are open in $design.pg.v"
        }
        set count [llength [[ord::get_db_block] getInsts]]
        puts "views: $design.pg.v linked with $count instances, every supply pin connected"
    }

    default {
        error "views: unknown step $::env(VIEWS_STEP)"
    }
}
