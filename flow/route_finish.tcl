# Fill, the final database, and timing on extracted wires

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts.tcl]

read_stage 5_3_repair

# Fill
# Plain fillers only, since decap cells placed after routing can break spacing to the wires on M1.
filler_placement $fill_masters
global_connect
check_placement

save_stage 6_final
write_verilog [file join $results_dir 6_final.v]

# Wire length and router markers
report_wire_length -summary > [file join $results_dir 6_final.wires.rpt]
set channel [open [file join $results_dir 5_2_route.drc.rpt]]
set markers [llength [lsearch -all [split [read $channel] \n] {violation type:*}]]
close $channel
puts "6_final: $markers router markers left"
set antennas [check_antennas -report_file [file join $results_dir 6_final.antenna.rpt]]
puts "6_final: $antennas antenna violations"

# Extracted timing
# The database is saved first, because extraction drops the router's patches. The kit has one set of rules,
# and the SPEF is read for each corner.
read_tree_constraints
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $results_dir 6_final.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $results_dir 6_final.spef]
}
report_corner_timing 6_final
report_clock_figures 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $results_dir 6_final.electrical.rpt]
