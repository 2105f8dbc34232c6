# Read-bound ECO on release 1.1's routed database: bound cells in, routed, repaired in each mode, filled

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

read_db $::env(ECO_START)
read_timing_views
read_tree_constraints
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco: start from $::env(ECO_START), [llength [$block getInsts]] cells"

# Fill out, release 1.1's cells locked
# Fill is laid again at the end, so a filler keeps its name and place wherever no new cell stands. Locked cells
# stay where release 1.1 put them; only the bound cells and the buffers of the test_mode tree are placed.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
set channel [open [file join $results_dir eco_locked.txt] w]
puts $channel [join $locked \n]
close $channel

# The router's incremental session
# Its commands stand behind ECO_ROUTE_SCRIPT, since they are not OpenROAD's.
if {![info exists ::env(ECO_ROUTE_SCRIPT)] || ![file exists $::env(ECO_ROUTE_SCRIPT)]} {
    error "eco: ECO_ROUTE_SCRIPT names no file"
}
source $::env(ECO_ROUTE_SCRIPT)
open_edit_session

# Bound cells
# Each read net keeps its macro pin and its wires and ends at the bound cell's A pin, and its loads move to a new
# net from the cell's Y pin. The macro drives its read pin at a fixed delay whatever the load, so the cell goes
# to the load nearest the pin, away from the pin columns. Placed at the pins, 512 cells crowd the foot of each
# return buffer channel and the route does not close there.
set test_mode_net [[$block findBTerm test_mode] getNet]
set channel [open $::env(ECO_PATCH)]
gets $channel
set bound_cells {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] cell master macro pin control
    if {$control ne "test_mode"} {
        error "eco: $cell is controlled by $control"
    }
    regexp {^(.+)\.u_read_bound\.gen_bit\\\[(\d+)\\\]\.u_cell$} $cell -> wrapper bit
    set macro_pin [[$block findInst $macro] findITerm $pin]
    set read_net [$macro_pin getNet]
    set bound_net [odb::dbNet_create $block "$wrapper.read_data_bound\\\[$bit\\\]"]
    set box [$macro_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach load [lsearch -all -inline -not -exact [$read_net getITerms] $macro_pin] {
        set box [$load getBBox]
        set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set x $load_x
            set y $load_y
        }
        $load disconnect
        $load connect $bound_net
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $cell]
    [$inst findITerm A] connect $read_net
    [$inst findITerm B] connect $test_mode_net
    [$inst findITerm Y] connect $bound_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend bound_cells $inst
}
close $channel
puts "eco: [llength $bound_cells] bound cells inserted"

# test_mode tree
# test_mode is held in every mode, and repair leaves a held port's net with all its loads, so the case is lifted
# for this repair alone. Every other cell and net is held, so that the repair touches the new net only.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $bound_cells {
    unset_dont_touch [get_cells [$inst getName]]
}
unset_dont_touch [get_nets [$test_mode_net getName]]
unset_case_analysis [get_ports test_mode]
set cell_count [llength [$block getInsts]]
repair_design
set_case_analysis 0 [get_ports test_mode]
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
puts "eco: test_mode tree of [expr {[llength [$block getInsts]] - $cell_count}] buffers"

# Macro pin columns
set blockages [macro_pin_blockages]

# Placement and global route of the edits
puts "eco: [route_edits]"

# Detailed route until no marker is left
route_until_clean eco [file join $results_dir eco_route.drc.rpt]
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
check_placement
save_stage eco_route
