# Bad input for the loads check: the final design with the output net of its first tie cell cut off the cell

source flow/settings.tcl
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
read_def $::env(CASE_DEF)

set cut ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                $iterm disconnect
                set cut [$inst getName]
            }
        }
    }
    if {$cut ne ""} {
        break
    }
}
if {$cut eq ""} {
    error "case: no connected tie cell in $::env(CASE_DEF)"
}
puts "case: output of $cut disconnected"
write_def $::env(CASE_OUT)
