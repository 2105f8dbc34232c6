# Constraints of one mode for the hand-off views, without the input driving cell

# A timing model can count the driving cell's delay on the clock port into every arc it writes, which would make
# the top's hold checks against this block optimistic. The top gives its own drivers anyway, so we read the mode's
# figures and the common constraints here with the set_driving_cell line left out. The functional mode is read
# unless a file of another mode has set views_mode.
if {![info exists views_mode]} {
    set views_mode func
}
set constraint_dir [file dirname [info script]]

# A speed grade whose mode files lie in a folder of their own sets views_mode_dir. Each file's lines run as if the
# file were sourced, so that a file it sources by its own path, such as the grade's core_clock.sdc, is found.
if {![info exists views_mode_dir]} {
    set views_mode_dir $constraint_dir
}
set views_script [info script]
foreach constraint_path [list [file join $views_mode_dir $views_mode.sdc] [file join $constraint_dir common.sdc]] {
    set channel [open $constraint_path]
    set lines [split [read $channel] \n]
    close $channel

    # Drop the driving cell, and the mode file's own source of common.sdc, which is read next
    set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|source .*common\.sdc)}]
    if {[llength $lines] - [llength $kept] != 1} {
        error "views.sdc: expected exactly one line to drop from $constraint_path"
    }
    info script $constraint_path
    eval [join $kept \n]
    info script $views_script
}
