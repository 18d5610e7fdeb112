# GDS merge

import os
import sys

import pya

print(f"gds: reading {def_file}")

# Read the DEF with the technology's layer map and the flow's LEF views
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    print(f"gds: FAIL, the DEF holds no cell {top}")
    sys.exit(1)

# Empty the cells that the DEF drew from LEF, so that the kit's layouts take their place
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cell_files.split():
    print(f"gds: merging {path}")
    layout.read(path)

# Every placed cell needs a layout, but for the memories' empty filler cells
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == design.cell_index() or cell.name.startswith(("VIA_", empty_prefix)):
        continue
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    print(f"gds: FAIL, {len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")
    sys.exit(1)

# Keep only the design's tree, with the design as the one top cell
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()
layout.write(gds_file)
print(f"gds: wrote {gds_file} with {layout.cells()} cells")
