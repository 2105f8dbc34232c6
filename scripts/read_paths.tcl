# Worst paths through the macros' read data, one mode and corner a run

source [file join [file dirname [info script]] .. flow common.tcl]

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set report_path $::env(PATHS_REPORT)

# One corner's libraries a session, as sign-off times them
set lib_dir [file join $platform_dir lib NLDM]
set process [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach tag $vt_tags {
    set flavour [string map {R RVT L LVT SL SLVT} $tag]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_[format $group $flavour $process]]
    }
}
foreach master $macro_masters {
    read_liberty -corner $corner [file join $lib_dir $master.lib]
}

read_db $::env(PATHS_ODB)
read_spef -corner $corner $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc [file join constraints $mode.sdc]

# Read ports of each macro kind
# The group table's register files feed the page compare and the forward; the MSHR entry banks feed the list
# walk, whose read data is the next read address; the return buffers feed the 256-bit return lane.
set classes {
    group_table   fakeregfile_128x64 rdata_out
    mshr_entries  fakeram_256x64     rd_out
    return_buffer fakeram7_64x256    rd_out
}

set lines {}
foreach {name master pin} $classes {
    set cells [get_cells -hierarchical -filter "ref_name == $master"]
    set pins [get_pins -of_objects $cells -filter "lib_pin_name =~ $pin*"]
    if {![llength $pins]} {
        error "read_paths: no read pins on $master"
    }
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            lappend lines [format "%-8s %-5s %-4s %-14s no timed path" $mode $corner $delay $name]
            continue
        }
        set path [lindex $paths 0]
        set slack [expr {[get_property $path slack] * 1.0}]
        set end [get_full_name [get_property $path endpoint]]
        report_checks -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack -format full_clock_expanded \
            -fields {slew capacitance} >> $report_path.paths
        lappend lines [format "%-8s %-5s %-4s %-14s %8.1f ps  %d pins  -> %s" $mode $corner $delay $name $slack \
            [llength $pins] $end]
    }
}

set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
