# Global route, and repair on the routed wires

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts.tcl]

read_stage 4_cts
read_tree_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file [file join $results_dir 5_1_grt.congestion.rpt]

# Repair on the global routes
estimate_parasitics -global_routing
report_corner_timing 5_1_grt_before_repair
global_route -start_incremental
set lifted [lift_cases 5_1_grt pins]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
restore_cases $lifted
set lifted [lift_cases 5_1_grt all]
if {$repair_held_nets} {
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
}
repair_timing -hold -hold_margin $repair_hold_margin
restore_cases $lifted
detailed_placement
global_route -end_incremental -congestion_report_file [file join $results_dir 5_1_grt.congestion.rpt]
check_placement

estimate_parasitics -global_routing
report_corner_timing 5_1_grt
report_clock_figures 5_1_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $results_dir 5_1_grt.electrical.rpt]

save_stage 5_1_grt
