# Electrical and setup repair on the stitched placement

source [file join [file dirname [info script]] common.tcl]

read_stage 3_2_place_stitch
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Electrical repair
# Repair leaves the nets of ports under case analysis with all their loads, so the cases on scan_en and
# test_mode are lifted while it builds their buffer trees.
set held {}
foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
        lappend held [get_full_name $port] $value
        unset_case_analysis $port
    }
}
repair_design
foreach {name value} $held {
    set_case_analysis $value [get_ports $name]
}

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin

report_stage_timing 3_3_place_repair
save_stage 3_3_place_repair
