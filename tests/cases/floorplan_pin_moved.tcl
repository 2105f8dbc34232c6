# Bad input for the floorplan check: the placed design with req_valid moved from the west edge to the east edge

source flow/settings.tcl
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
read_def $::env(CASE_DEF)

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
place_pin -pin_name req_valid -layer M4 -force_to_die_boundary \
    -location [list [expr {double([$die xMax]) / $dbu}] [expr {0.75 * [$die yMax] / $dbu}]]
write_def $::env(CASE_OUT)
