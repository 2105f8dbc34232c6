# Commands of the flow's tools with their fixed options

# Synthesis
SYNTH := gatesyn
SYNTH_THREADS := 4

# Place and route, which runs OpenROAD's Tcl
PNR_THREADS := 4
PNR := laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)
ROUTED_REPAIR_SCRIPT := tools/routed_repair.tcl
CLOCK_TREE_SCRIPT := tools/clock_tree.tcl
ECO_ROUTE_SCRIPT := tools/eco_route.tcl
SIGNOFF_TIMING_SCRIPT := tools/signoff_timing.tcl
# Banner line that the tool prints ahead of a script's own output
PNR_BANNER := ^generated-by

# Simulation
SIM_THREADS := 4
SIM := poppy sim --threads $(SIM_THREADS)

# Equivalence
EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 600
