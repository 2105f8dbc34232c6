# Timing repair on the clock tree and detailed placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts.tcl]

read_stage 4_1_cts
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_tree_constraints
estimate_parasitics -placement

# Setup repair
set lifted [lift_cases 4_cts pins]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
restore_cases $lifted

# Hold repair
set lifted [lift_cases 4_cts all]
repair_timing -hold -hold_margin $repair_hold_margin
restore_cases $lifted

detailed_placement
check_placement

estimate_parasitics -placement
report_corner_timing 4_cts
report_clock_figures 4_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $results_dir 4_cts.electrical.rpt]

save_stage 4_cts
