# Bad input for the checks after global placement: an entry macro left PLACED instead of fixed

read_db $::env(CASE_ODB)

set macro [[ord::get_db_block] findInst u_entries_low.u_macro]
if {$macro eq "NULL"} {
    error "case: no macro u_entries_low.u_macro"
}
$macro setPlacementStatus PLACED
puts "case: [$macro getName] is [$macro getPlacementStatus]"
write_db $::env(CASE_OUT)
