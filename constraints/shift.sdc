# Scan shift mode
# Both clocks shift at 100 MHz, and every port, west and east included, gets 40% of its clock and 10 fF
set clk_period 10000
set ring_period 10000
set west_budget 4000
set east_budget 4000
set edge_load 10
set test_mode_value 1
set scan_en_value 1
set bist_select_value ""

source [file join [file dirname [info script]] common.sdc]
