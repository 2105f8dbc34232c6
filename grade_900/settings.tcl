# Layout settings of the 900 MHz grade, read after the block's

# Repair may also use SLVT cells, on the paths that miss with RVT and LVT. Synthesis has all three flavours.
set repair_vt_tags {R L SL}
