# Detailed placement and the placement reports

source [file join [file dirname [info script]] common.tcl]

read_stage 3_3_place_repair
read_constraints

detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage_timing 3_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $results_dir 3_place.electrical.rpt]

save_stage 3_place
write_verilog [file join $results_dir 3_place.v]

# Congestion estimate
# A global route of the placed design, which is not saved, shows whether the pin channels and the macro edges
# will route.
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file [file join $results_dir 3_place.congestion.rpt]
