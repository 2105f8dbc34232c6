# Constraints of every mode in ps and fF, read after the mode file has set its figures

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Test controls
# Each mode holds test_mode and scan_en, which select the reset bypass, the scan path and the clock gates' test
# enable.
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_en_value [get_ports scan_en]

# BIST select
if {$bist_select_value ne ""} {
    set select_register [get_cells {u_mbist_controller.bist_select*}]
    set select_pins [get_pins -of_objects $select_register -filter "direction == output"]
    if {![llength $select_pins]} {
        error "no register u_mbist_controller.bist_select to hold"
    }
    foreach pin $select_pins {
        set inverted [string match */QN [get_full_name $pin]]

        # The functional mode holds the select of the macros' BIST multiplexers at 0. The select is a register
        # of the BIST controller, so the hold goes on its output, which the mapped flop gives inverted (QN).
        set_case_analysis [expr {$inverted ? !$bist_select_value : $bist_select_value}] $pin
    }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set edge_outputs [get_ports {req_ready cpl_valid cpl_data[*] cpl_tag[*] cpl_beat cpl_error
    cmd_valid cmd_data[*] data_credit}]
set north_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[*] mbist_done mbist_fail[*]}]
set_load $edge_load $edge_outputs
set_load 10 $north_outputs

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# West edge: requests in, completions out
set west_inputs [get_ports {req_valid req_line[*] req_tag[*] req_deadline[*] cpl_ready}]
set west_outputs [get_ports {req_ready cpl_valid cpl_data[*] cpl_tag[*] cpl_beat cpl_error}]
set_input_delay {*}$core -max $west_budget $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max $west_budget $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# East edge: commands out, channel data in
set east_inputs [get_ports {cmd_credit data_valid data_payload[*] data_id[*] data_beat data_error}]
set east_outputs [get_ports {cmd_valid cmd_data[*] data_credit}]
set_input_delay {*}$core -max $east_budget $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max $east_budget $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# North edge: register ring
set ring_budget [expr {0.4 * $ring_period}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# North edge: test ports, with scan chain 15 on ring_clk
set test_budget [expr {0.4 * $clk_period}]
set test_inputs [get_ports {test_mode scan_en}]
set test_outputs [get_ports {mbist_done mbist_fail[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend test_inputs [get_ports "scan_in\[$chain\]"]
    lappend test_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $test_budget $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
set_input_delay {*}$ring -max $ring_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max $ring_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Every crossing is a synchronized request with data held stable, so we bound the
# data path to one core period, which keeps the data ahead of its request, and drop the hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous inputs
# The resets assert asynchronously and release through synchronizers, and mbist_start is synchronized, so these
# inputs get no input delay. We bound each to one period of the clock that receives it, and drop the hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n mbist_start}]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n mbist_start ring_rst_n}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so their delays get twice the cells' derate
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
