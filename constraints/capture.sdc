# Scan capture mode
# Stuck-at capture runs at the shift rate, with the scan enable low, so the reset bypass, the clock gates' enables
# and the macros' BIST multiplexers take their test values. Every port gets 40% of its clock and 10 fF, as in shift.
set clk_period 10000
set ring_period 10000
set west_budget 4000
set east_budget 4000
set edge_load 10
set test_mode_value 1
set scan_en_value 0

# The BIST select is a scan flop, which the pattern loads, so it stays free
set bist_select_value ""

source [file join [file dirname [info script]] common.sdc]
