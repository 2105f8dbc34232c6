# Functional mode of the 900 MHz grade
# The port budgets stay those of the 800 MHz block in absolute time.
source [file join [file dirname [info script]] core_clock.sdc]
set ring_period 10000
set west_budget 600
set east_budget 450
set edge_load 5
set test_mode_value 0
set scan_en_value 0
set bist_select_value 0

source [file join [file dirname [info script]] .. common.sdc]
