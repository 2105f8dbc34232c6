# Worst paths of each class that test mode opens, one mode and corner a run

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

# A routed design is read with its parasitics, and a design before routing with the placement estimate
read_db $::env(PATHS_ODB)
if {$::env(PATHS_SPEF) ne ""} {
    read_spef -corner $corner $::env(PATHS_SPEF)
} else {
    source [file join $platform_dir setRC.tcl]
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc [file join constraints $mode.sdc]

# Endpoints of each class
# Reset bypass: every path from the reset pins, which test mode takes past the synchronizers to the synchronous
# clears, the clock gates' enables and the synchronizers' own clear pins.
set reset_ports [get_ports {rst_n ring_rst_n}]

# Clock-gate test enables: the SE pin of every clock gate
set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gate_enables [get_pins -of_objects $gate_cells -filter "lib_pin_name == SE"]

# Macro BIST inputs: every macro input pin, through the wrappers' BIST multiplexers from the BIST controller
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input && lib_pin_name != clk"]
set bist_registers [get_cells -hierarchical {u_mbist_controller.*}]

if {![llength $gate_enables] || ![llength $macro_inputs] || ![llength $bist_registers]} {
    error "test_paths: a class has no endpoints ([llength $gate_enables] gate enables, [llength $macro_inputs] macro\
        inputs, [llength $bist_registers] BIST cells)"
}

# Worst slack of one class, as the line for the report, and its worst path appended
proc class_line {name delay arguments} {
    global report_path mode corner
    set paths [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return [format "%-8s %-3s %-5s %-24s no timed path" $mode $corner $delay $name]
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    report_checks -path_delay $delay {*}$arguments -group_path_count 1 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance} >> $report_path.paths
    return [format "%-8s %-3s %-5s %-24s %8.1f ps  %s -> %s" $mode $corner $delay $name $slack $start $end]
}

# The reset bypass's endpoints by kind: register data pins (synchronous clears), clock gates' enables, and the
# asynchronous clear pins of the synchronizers
set data_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]
set gate_inputs [get_pins -of_objects $gate_cells -filter "lib_pin_name == ENA"]
set clear_pins [all_registers -async_pins]

set lines {}
foreach delay {max min} {
    lappend lines [class_line reset_bypass $delay [list -from $reset_ports]]
    lappend lines [class_line reset_bypass_clears $delay [list -from $reset_ports -to $data_pins]]
    lappend lines [class_line reset_bypass_gates $delay [list -from $reset_ports -to $gate_inputs]]
    lappend lines [class_line reset_bypass_reset_pins $delay [list -from $reset_ports -to $clear_pins]]
    lappend lines [class_line clock_gate_test_enable $delay [list -to $gate_enables]]
    lappend lines [class_line macro_bist_input $delay [list -from $bist_registers -to $macro_inputs]]
    lappend lines [class_line all $delay {}]
}

# The reset pins' hold checks are dropped in every mode, so they are read once more with that exception reset and
# the pins timed as inputs of their clock with a minimum delay of 0 from the mean clock arrival, as the
# other test ports are.
unset_path_exceptions -hold -from $reset_ports
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]
lappend lines [class_line reset_timed_clears min [list -from $reset_ports -to $data_pins]]
lappend lines [class_line reset_timed_gates min [list -from $reset_ports -to $gate_inputs]]
lappend lines [class_line reset_timed_reset_pins min [list -from $reset_ports -to $clear_pins]]

# The scan enable is held in every mode, so its own paths to the clock gates' SE pins and to the scan flops' SE
# pins are read here with the hold lifted and the port budget of its mode.
unset_case_analysis [get_ports scan_en]
foreach delay {max min} {
    lappend lines [class_line scan_en_free_to_gates $delay [list -from [get_ports scan_en] -to $gate_enables]]
    lappend lines [class_line scan_en_free_all $delay [list -from [get_ports scan_en]]]
}

set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
