# GDS of a routed DEF, with the cells' own layouts and the SRAM macros as empty cells

import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are given whole, since the technology file counts its own from the DEF's folder and would lose the
# vias of a DEF read from anywhere else.
config.lef_files = lefs.split()
config.read_lef_with_def = False

# Every cell takes its drawn layout from the cells' GDS and never the LEF's shapes. The macros have no layout in
# the kit, so they come out as empty cells, which sign-off reads as black boxes with their LEF pins.
config.macro_resolution_mode = 2
libraries = []
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries

layout = pya.Layout()
layout.read(source_def, options)

top = layout.top_cell()
allowed = set(macros.split())
missing = []
empty_cells = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        if cell.name in allowed:
            cell.ghost_cell = False
            empty_cells.append(cell.name)
        else:
            missing.append(cell.name)

if missing:
    print(f"gds: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")
    sys.exit(1)

# No timestamps, so that the same DEF always streams to the same file
save_options = technology.save_layout_options
save_options.gds2_write_timestamps = False
layout.write(target_gds, save_options)
print(f"gds: {top.name} with {layout.cells() - 1} cells, empty macros {' '.join(sorted(empty_cells))}")
