# Routed repair of the ECO in one mode's constraints

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts.tcl]

set mode $::env(ECO_MODE)
read_stage $::env(ECO_FROM)
read_tree_constraints

# Extracted timing before the repair
extract_parasitics -ext_model_file $extraction_rules
set spef [file join $results_dir eco_repair_${mode}_before.spef]
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_corner_timing eco_repair_${mode}_before
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $results_dir eco_repair_${mode}_before.electrical.rpt]

# Repair
# Release 1.1's cells stay locked, so repair resizes and buffers in place.
if {![info exists ::env(ROUTED_REPAIR_SCRIPT)] || ![file exists $::env(ROUTED_REPAIR_SCRIPT)]} {
    error "eco_repair: ROUTED_REPAIR_SCRIPT names no file"
}
source $::env(ROUTED_REPAIR_SCRIPT)
check_placement

save_stage eco_repair_$mode
