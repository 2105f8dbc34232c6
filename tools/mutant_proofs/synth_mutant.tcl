# Netlist of a mutant for its proof: gatesyn tools/mutant_proofs/synth_mutant.tcl FILE_LIST OUT_DIR THREADS MACROS..
# Macros not named are read from the sources as logic.
lassign $argv file_list out_dir threads
set macros [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach name {INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_$name.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    if {[string trim $line] ne ""} {
        lappend sources [string trim $line]
    }
}
close $list_file
# A return buffer model read as logic holds 16,384 bits
set_memory_limit 16384
read_rtl -top line_scheduler {*}$sources

# Registers keep their RTL names, so the proof can pair most of them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]

set_thread_count $threads
file mkdir $out_dir
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist $out_dir/line_scheduler.v
