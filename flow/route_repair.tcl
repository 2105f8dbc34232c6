# Repair of the last slew, load and timing violations on the routed design

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts.tcl]

read_stage 5_2_route
read_tree_constraints

# Extracted timing before the repair
extract_parasitics -ext_model_file $extraction_rules
set spef [file join $results_dir 5_3_repair_before.spef]
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_corner_timing 5_3_repair_before
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $results_dir 5_3_repair_before.electrical.rpt]

# Repair
# The router's repair loop stands behind ROUTED_REPAIR_SCRIPT, since it is not an OpenROAD command. The BIST
# select's cases are lifted, as in the earlier repairs, so that the mbist mode's paths are repaired too.
if {![info exists ::env(ROUTED_REPAIR_SCRIPT)] || ![file exists $::env(ROUTED_REPAIR_SCRIPT)]} {
    error "route_repair: ROUTED_REPAIR_SCRIPT names no file"
}
set lifted [lift_cases 5_3_repair pins]
source $::env(ROUTED_REPAIR_SCRIPT)
restore_cases $lifted
check_placement

save_stage 5_3_repair
