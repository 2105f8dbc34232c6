# Fill, the ECO's final database, and timing on extracted wires

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

read_stage $::env(ECO_FROM)
read_tree_constraints
set block [ord::get_db_block]

# Routes of the repairs
# Each mode's repair routes its changes in a few rounds and keeps a round that gains even if markers are left,
# so the routes are finished here before fill.
if {![info exists ::env(ECO_ROUTE_SCRIPT)] || ![file exists $::env(ECO_ROUTE_SCRIPT)]} {
    error "eco_finish: ECO_ROUTE_SCRIPT names no file"
}
source $::env(ECO_ROUTE_SCRIPT)
open_edit_session
set blockages [macro_pin_blockages]
route_until_clean eco [file join $results_dir 6_final.drc.rpt]
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# Release 1.1's cells back to their own placement status
set channel [open [file join $results_dir eco_locked.txt]]
set names [split [string trim [read $channel]] \n]
close $channel
foreach name $names {
    [$block findInst $name] setPlacementStatus PLACED
}

# Fill
filler_placement $fill_masters
global_connect
check_placement

save_stage 6_final
write_verilog [file join $results_dir 6_final.v]

# Wire length and router markers
report_wire_length -summary > [file join $results_dir 6_final.wires.rpt]
set antennas [check_antennas -report_file [file join $results_dir 6_final.antenna.rpt]]
puts "eco: $antennas antenna violations"

# Extracted timing
# The database is saved first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $results_dir 6_final.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $results_dir 6_final.spef]
}
report_corner_timing 6_final
report_clock_figures 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $results_dir 6_final.electrical.rpt]
