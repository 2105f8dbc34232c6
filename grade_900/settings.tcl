# Layout settings of the 900 MHz grade, read after the block's

# Repair may also use SLVT cells, on the paths that miss with RVT and LVT. Synthesis has all three flavours.
set repair_vt_tags {R L SL}

# Slew and load are repaired also on the nets that case analysis holds constant, such as the test_mode tree of
# the read bounds, which sign-off found 7% over the slew limit in the grade's first full run.
set repair_held_nets 1
