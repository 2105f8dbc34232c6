# Functional constraints for the hand-off views, without the input driving cell

# A timing model can count the driving cell's delay on the clock port into every arc it writes, which would make
# the top's hold checks against this block optimistic. The top gives its own drivers anyway, so we read the
# functional figures and the common constraints here with the set_driving_cell line left out.
set constraint_dir [file dirname [info script]]
foreach constraint_file {func.sdc common.sdc} {
    set channel [open [file join $constraint_dir $constraint_file]]
    set lines [split [read $channel] \n]
    close $channel

    # Drop the driving cell, and func.sdc's own source of common.sdc, which is read next
    set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|source .*common\.sdc)}]
    if {[llength $lines] - [llength $kept] != 1} {
        error "views.sdc: expected exactly one line to drop from $constraint_file"
    }
    eval [join $kept \n]
}
