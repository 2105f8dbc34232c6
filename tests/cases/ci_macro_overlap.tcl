# Bad input for the checks after global placement: a data buffer macro moved onto its neighbour and left FIRM

read_db $::env(CASE_ODB)

set block [ord::get_db_block]
set target [$block findInst u_buffer0.u_macro]
set moved [$block findInst u_buffer1.u_macro]
if {$target eq "NULL" || $moved eq "NULL"} {
    error "case: no macro u_buffer0.u_macro or u_buffer1.u_macro"
}

# The database refuses to move or turn a FIRM instance, so the macro is freed for the move and fixed again.
$moved setPlacementStatus PLACED
$moved setOrient [$target getOrient]
$moved setLocation {*}[$target getLocation]
$moved setPlacementStatus FIRM
if {[$moved getLocation] ne [$target getLocation]} {
    error "case: [$moved getName] did not move"
}
puts "case: [$moved getName] moved onto [$target getName] at [$target getLocation]"
write_db $::env(CASE_OUT)
