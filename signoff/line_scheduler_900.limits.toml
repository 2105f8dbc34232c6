# Line scheduler at 900 MHz: the specification's limits, with clk at 1.111 ns in function and memory BIST

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 48,000.
cells = 96000

[limits]
# 3% per rail at 1.25 times the peak workload's power. Static drop is linear
# in current, so at the workload's own power the bar is 3% / 1.25.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"

# Stated macro power (2, 2.5 and 3.5 mW at 800 MHz, each accessed every cycle,
# so 2.25, 2.8125 and 3.9375 mW at 900 MHz) less what sign-off already takes
# from the macros' Liberty: 1.345 pJ per clock edge is 2.42 mW per clock pin at
# 900 MHz. The register file's two clock pins give 4.84 mW, above its stated
# 2.25 mW, so nothing is added for it.
[power.macro_mw]
fakeram_256x64 = 0.39
fakeram7_64x256 = 1.52

# Core clock: 900 MHz in function and memory BIST, 100 MHz in scan shift and
# in stuck-at scan capture
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Register ring clock: 100 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets stay those of the 800 MHz block in absolute time, since the host
# cache and the channel sequencers keep their own output and input delays

# West edge: requests and completions
[[timing.port]]
name = ["req_*", "cpl_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# East edge: commands and channel data
[[timing.port]]
name = ["cmd_*", "data_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# North edge: register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Test ports, clocks and resets in every mode, and every port in scan shift:
# 40% of the port's clock, which is the ring's 4 ns at 100 MHz
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: a request every cycle over a 256-request burst into an idle block
[[goal]]
figure = "bench_requests_per_kcycle"
min = 1000

# Throughput: a line every two cycles in the workload's steady state
[[goal]]
figure = "bench_lines_per_kcycle"
min = 500

# Return beat from the east pins to the west pins, buffer empty, credit available
[[goal]]
figure = "bench_return_latency_cycles"
max = 5

# The 800 MHz block's outline, 263.52 x 131.76 um, so that the faster grade
# drops into the same place on the chip
[[goal]]
figure = "die_area_um2"
max = 34722
