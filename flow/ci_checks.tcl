# Checks after global placement: constraints, macros and supplies

source [file join [file dirname [info script]] common.tcl]

read_stage 3_2_place_stitch
read_constraints

set block [ord::get_db_block]
set failures {}

# Unconstrained endpoints
# The resets and mbist_start have no input delay on purpose, since a set_max_delay bounds them, so the check of
# missing input delays is left out, and an endpoint that only such a bound times counts as constrained. Timing
# is updated first, so that the libraries' own warnings stay out of the captured report.
report_worst_slack -max
tee -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks -no_output_delay}
set heading ""
foreach line [split $setup_report \n] {
    if {[string match Warning:* $line]} {
        set heading [string range $line 9 end]
        if {![string match "*unconstrained endpoint*" $heading]} {
            lappend failures "constraints: $heading"
        }
    } elseif {[string match "*unconstrained endpoint*" $heading] && [string trim $line] ne ""} {
        set name [string trim $line]
        set target [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
        set bounded 0
        foreach path [find_timing_paths -to $target -path_delay max] {
            if {[$path slack] < 1e20} {
                set bounded 1
            }
        }
        if {!$bounded} {
            lappend failures "constraints: unconstrained endpoint $name"
        }
    }
}

# Macros
# Legalizing the cells lets check_placement judge the macros too; the legalized copy is not kept.
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] lies outside the die"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    foreach other $macros {
        if {[string compare [$other getName] [$inst getName]] <= 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
}
detailed_placement
if {[catch {check_placement} message]} {
    lappend failures "placement: $message"
}

# Supplies
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend failures "supply $net_name: $message"
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins are on no net"
}

foreach failure $failures {
    puts "ci: FAIL $failure"
}
if {[llength $failures]} {
    error "ci: [llength $failures] checks failed"
}
puts "ci: constraints, macros and supplies pass"
