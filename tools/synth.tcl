# Synthesis of line_scheduler at the slow corner: gatesyn tools/synth.tcl FILE_LIST OUT_DIR THREADS [SDC]
lassign $argv file_list out_dir threads sdc
if {$sdc eq ""} {
    set sdc constraints/func.sdc
}
set top line_scheduler
set platform $::env(FLOW_HOME)/platforms/asap7

# Standard cells, RVT first
# Only the RVT library gives sequential cells, so flops, synchronizers and clock gates stay RVT like the scan
# flops that replace them after the floorplan.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach name {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $name $vt].lib.gz
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Macros, typical view only
set macros {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Barred cells
# Plain flops must be DFFHQNx1, which the scan flop SDFHx1 replaces one for one after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL*}

# Layout view
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
flow_source $platform/setRC.tcl

# Sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line] && ![string match //* $line]} {
        lappend sources $line
    }
}
close $list_file
read_rtl -top $top {*}$sources

# Registers
# Keep every register of the RTL under its own name and polarity, so that equivalence and the sign-off RTL
# check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints of the functional mode
# A speed grade's constraints read its period from the design description, so the project's folder is readable.
read_sdc -read_dir /opt/signoff -read_dir [pwd] $sdc
if {![llength [all_clocks]]} {
    error "synthesis: $sdc defines no clock"
}

# Clock gates
# An enable that synthesis proves constant would remove its gate, so every instantiated gate is held.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]

# Synthesis
set_thread_count $threads
file mkdir $out_dir
file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages

# Reports
report_results > $out_dir/results.rpt
report_checks -path_count 5 -group_path_count 5 > $out_dir/paths.rpt
report_checks -path_count 100000 -slack_max 0 -format end > $out_dir/failing.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells_by_type.rpt
report_self_check > $out_dir/self_check.rpt

# Counts
set counts {cells 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 slvt 0 cell_area 0.0 macro_area 0.0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    dict incr counts cells
    if {$master in $macros} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[regexp {^(BUF|HB)} $master]} {
        dict incr counts buffers
    } elseif {[regexp {^TIE} $master]} {
        dict incr counts ties
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        dict incr counts flops
    } elseif {[regexp {^ICG} $master]} {
        dict incr counts clock_gates
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts slvt
    }
}
set standard_cells [expr {[dict get $counts cells] - [dict get $counts macros]}]
set report [open $out_dir/counts.rpt w]
puts $report [format "%-28s %d" "standard cells" $standard_cells]
puts $report [format "%-28s %d" "without buffers and ties" \
    [expr {$standard_cells - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $report [format "%-28s %d" "buffers" [dict get $counts buffers]]
puts $report [format "%-28s %d" "tie cells" [dict get $counts ties]]
puts $report [format "%-28s %d" "flops" [dict get $counts flops]]
puts $report [format "%-28s %d" "clock gates" [dict get $counts clock_gates]]
puts $report [format "%-28s %d" "macros" [dict get $counts macros]]
puts $report [format "%-28s %.1f" "cell area um2" [dict get $counts cell_area]]
puts $report [format "%-28s %.1f" "macro area um2" [dict get $counts macro_area]]
puts $report [format "%-28s %.1f" "SLVT share %" [expr {100.0 * [dict get $counts slvt] / $standard_cells}]]
puts $report [format "%-28s %.1f" "worst slack ps" [worst_slack -max]]
close $report

write_netlist $out_dir/$top.v
