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

switch $::env(VIEWS_STEP) {
    layout {
        read_db $::env(VIEWS_ODB)

        # Abstract
        write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]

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
        puts "views: abstract and netlists written, $removed fill and tap cells left out of $design.v"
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
        if {$corner eq "slow"} {
            write_sdc [file join $view_dir $design.sdc]
        }
        puts [format "views: %s model written, setup WNS %.1f ps, hold WNS %.1f ps with ideal input slews" \
            $corner [worst_slack -max] [worst_slack -min]]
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

    check-netlist {
        # The plain netlist with its constraints and parasitics, timed as the top would see the block
        read_physical_views
        read_corner_liberty slow
        read_verilog [file join $view_dir $design.v]
        link_design $design
        read_spef [file join $view_dir $design.spef]
        read_constraints
        puts [format "views: %s.v linked with %d instances and %d ports, setup WNS %.1f ps, hold WNS %.1f ps (slow)" \
            $design [llength [get_cells *]] [llength [get_ports *]] [worst_slack -max] [worst_slack -min]]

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
