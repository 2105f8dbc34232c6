# Bad input for the checks after global placement: the VDD pin of one standard cell taken off its net

read_db $::env(CASE_ODB)

set pin NULL
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        set pin [$inst findITerm VDD]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            break
        }
        set pin NULL
    }
}
if {$pin eq "NULL"} {
    error "case: no standard cell has a VDD pin on a net"
}

set net [[$pin getNet] getName]
$pin disconnect
puts "case: [[$pin getInst] getName] pin VDD taken off $net"
write_db $::env(CASE_OUT)
