# Bad input for the SLVT share check: the final design with every third standard cell moved to its SLVT twin

source flow/settings.tcl
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
read_def $::env(CASE_DEF)

set index 0
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {[incr index] % 3 == 0 && [regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} twin]} {
        $inst swapMaster [[ord::get_db] findMaster $twin]
        incr moved
    }
}
puts "case: $moved of $index cells moved to SLVT"
write_def $::env(CASE_OUT)
