# Bad input for the floorplan check: the layout settings with signals allowed on M8

source flow/settings.tcl
set signal_layers {M2 M8}
