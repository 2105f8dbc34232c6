# The 900 MHz grade, laid out in the 800 MHz block's outline with the same pins, pin order and macros
include = ["signoff/line_scheduler_900.limits.toml", "signoff/bumps.toml", "signoff/coverage.toml"]
design = "grade_900/design.json"

[files]
synth = "build/grade_900/synth/line_scheduler.v"
def = "build/grade_900/flow/6_final.def"
gds = "build/grade_900/flow/6_final.gds"

# The grade drops into the 800 MHz block's place on the chip, so its ports, pin shapes, pin order and outline are
# those of release 1.1's layout as the flow rebuilds it
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/grade_900/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade_900/mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Macros with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Scan chains are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
to = ["u_mbist_start_sync.first_stage"]
reason = "tester input, taken into clk through a two-stage sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_values_valid", "u_config_sync.forward_acknowledge", "u_config_sync.forward_request", "u_config_sync.status_acknowledge", "u_config_sync.status_request"]
reason = "four-phase requests and acknowledges of the configuration and status transfers, and the core's configuration-valid flag, each through a sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage"]
to = ["u_config_sync.u_status_reset_sync.first_stage"]
reason = "the core reset without the BIST hold, taken into ring_clk through a sync_cell, so that the ring's status copy shows the core in reset"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.forward_data"]
to = ["u_config_sync.config_values"]
reason = "configuration words are loaded one ring cycle before the request rises and held until the acknowledge falls; the core captures them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_data"]
to = ["u_config_sync.status_copy"]
reason = "status words are loaded before the request rises and held until the acknowledge falls; the ring side captures them only on its synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func", "mbist"]
reason = "core reset pin, asserted asynchronously and released through a two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
modes = ["func", "mbist"]
reason = "ring reset pin, asserted asynchronously and released through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "the synchronizer's output falls at once through its clear and rises two edges after the pin, so the flops behind it reset synchronously on a released edge; the assertion's delay to them is bounded by set_max_delay in the constraints"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "in scan capture the reset bypass takes each reset pin straight to the flops' synchronous clears and to the clock gates' enables; the tester sets the pins during the load and holds them through the capture pulse, and the constraints bound the pin's delay to them by set_max_delay"

# Power and IR drop at the peak workload: a request offered every cycle over all dies while lines return at the
# full rate, between the workload run's start-up and its drain
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Fixed fields of the command word
[[allow]]
what = "constant_output"
names = ["cmd_data[63]", "cmd_data[62]", "cmd_data[59]", "cmd_data[51]", "cmd_data[50]", "cmd_data[49]",
    "cmd_data[47]", "cmd_data[31]", "cmd_data[30]", "cmd_data[29]", "cmd_data[28]", "cmd_data[27]",
    "cmd_data[26]", "cmd_data[25]"]
reason = "the opcode's upper bits, the die field's top bit at 24 dies and the reserved bits of the command word are constant by the interface, so the command port drives them without flops"
