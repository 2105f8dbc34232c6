# Layout settings of line_scheduler, by stage

# Kit
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set site_name asap7sc7p5t
set vt_tags {R L SL}
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256}
set dont_use_cells {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
    DFFL*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*}

# Repair may swap cells between these flavours only, to keep SLVT under a quarter of the cells
set repair_vt_tags {R L}

# Outline
set start_utilization 0.54
set aspect_ratio 2.0

# The height is a multiple of 2.16 um, the least common multiple of the row (0.27) and the M4 pitch (0.048), so
# that macros flush with either edge have their M4 pins on track.
set outline_step 2.16

# Frozen at RTL freeze from 9,890.3 um2 of cells and 8,752.5 um2 of macros at the starting utilization, with the
# height rounded up to the step: {width height} in um, 34,721 um2
set frozen_outline {263.52 131.76}

# Macros
set macro_edge(fakeregfile_128x64) north
set macro_edge(fakeram_256x64) north
set macro_edge(fakeram7_64x256) south
set macro_halo 1.08
set table_channel 8.64
set entry_channel 8.64
set buffer_channel 16.2
set north_centre_gap 21.6
set south_block_offset 0.0

# Pins
set pin_layers(horizontal) {M4 M6}
set pin_layers(vertical) {M5 M7}
set pin_edge_margin 2.0
set pin_groups {
    {west upper {req_*}}
    {west lower {cpl_*}}
    {east upper {cmd_*}}
    {east lower {data_*}}
    {north west {test_mode scan_en scan_in* scan_out* mbist_*}}
    {north east {ring_in_* ring_out_*}}
    {north centre {clk rst_n ring_clk ring_rst_n}}
}

# Utilization after placement may lie this far above the start, for scan, repair buffers and taps
set utilization_growth 0.12

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# Power grid: {layer width pitch offset} of each strap pair, VSS first
# M5 at half the kit's pitch and 1.5 um M8 and M9 straps every 5 um hold the static drop under 2% at the upper
# power estimate. The macro straps are denser than the core's, since each macro draws its current from a few
# pins. Over the return buffers M6 has one strap pair every 16.2 um, three times the core's pitch, because M6 is
# the only horizontal layer over those macros and the 256-bit return path crosses them on it; each buffer draws
# about 5 mA.
set rail_width 0.018
set core_straps {
    {M5 0.12 2.7 0.3}
    {M6 0.288 5.4 0.513}
    {M7 0.288 5.4 1.35}
    {M8 1.5 5.0 1.0}
}
set macro_straps(fakeregfile_128x64) {{M5 0.12 1.35 0.9} {M6 0.288 2.7 0.513}}
set macro_straps(fakeram_256x64) {{M5 0.12 1.35 0.9} {M6 0.288 2.7 0.513}}
set macro_straps(fakeram7_64x256) {{M5 0.12 1.35 0.9} {M6 0.288 16.2 0.513}}

# M9 straps repeat every 5 um from the die centre, a VDD strap 1.25 um west of each bump column and a VSS strap
# 1.25 um east of it, so that every 16 um bump pad covers three straps of its own net.
set top_strap_width 1.5
set top_strap_pitch 5.0
set bump_pitch 50.0
set bump_pad 16.0
set cut_pitch(M6_M7) 0.078
set cut_pitch(M8_M9) 0.114

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set route_adjustment 0.25
set route_rounds 3

# Scan
set scan_master SDFHx1_ASAP7_75t_R
set scan_candidates {DFFHQNx1_ASAP7_75t_*}
set sync_registers {*.first_stage* *.second_stage*}
set scan_chains(clk) {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set scan_chains(ring_clk) {15}
set scan_column 10.0
set scan_balance 2

# Placement
set place_density 0.62
set repair_setup_margin 10
set report_paths 5

# Clock tree
# Clock buffers are LVT to keep the insertion delay, and with it the derated part of every clock path, short.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_slew 60
set clock_max_skew 40
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Repair after the tree
# Slew and load are repaired with a fifth of each limit in hand, since detailed routing detours some nets around
# the return buffer macros to twice their length.
set repair_hold_margin 15
set repair_slew_margin 20
set repair_cap_margin 20

# The timer gives a net that case analysis holds constant in every mode (test_mode and the trees behind it) no
# slew, so design repair skips it, while sign-off judges its slew. With this set, the repair on the global routes
# runs once more with every case lifted. The read bounds' test_mode tree needs it.
set repair_held_nets 1

# Repair on the routed design
# Extracted wires leave no detour unseen, so a small margin serves.
set routed_slew_margin 5
set routed_cap_margin 5

# Fill
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Extraction
set extraction_rules [file join $platform_dir rcx_patterns.rules]
