# First global placement, timing and routability driven

source [file join [file dirname [info script]] common.tcl]

read_stage 2_scan
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -timing_driven -routability_driven -density $place_density -skip_io

save_stage 3_1_place_global
