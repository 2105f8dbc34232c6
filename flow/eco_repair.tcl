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

# Release 1.1's tie cells
# The repair's tie step judged nine locked tie cells on the register files' write mask pins to hold too much wire,
# and since it can't move a locked cell it gave each load a new tie cell and left the old one without a load. The
# wires are release 1.1's, so its tie cells and their nets are held through the repair.
set held_cells {}
set held_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" || ![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    lappend held_cells {*}[get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend held_nets {*}[get_nets [[$iterm getNet] getName]]
        }
    }
}
set_dont_touch $held_cells
set_dont_touch $held_nets
puts "eco_repair_$mode: [llength $held_cells] tie cells of release 1.1 held"

# Repair
# Release 1.1's cells stay locked, so repair resizes and buffers in place.
if {![info exists ::env(ROUTED_REPAIR_SCRIPT)] || ![file exists $::env(ROUTED_REPAIR_SCRIPT)]} {
    error "eco_repair: ROUTED_REPAIR_SCRIPT names no file"
}
source $::env(ROUTED_REPAIR_SCRIPT)
unset_dont_touch $held_cells
unset_dont_touch $held_nets
check_placement

save_stage eco_repair_$mode
