# Bad input for the utilization check: the placed design with buffers added until it is two points over the bound

source flow/settings.tcl
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set target [expr {($start_utilization + $utilization_growth + 0.02) * [$core dx] * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}

set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set count [expr {int(ceil(($target - $used) / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer case_buffer_$index
}
puts "case: $count buffers of [format %.3f [expr {$buffer_area / $dbu / $dbu}]] um2 added"
write_def $::env(CASE_OUT)
