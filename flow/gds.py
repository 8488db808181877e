# GDS of a routed level: the DEF's wires, vias and pins with the kit's cell layouts and the GDS of each block

import os
import sys

import pya

design = os.environ["GDS_DESIGN"]
technology = pya.Technology()
technology.load(os.environ["GDS_TECH"])

# The technology file names its LEF relative to the DEF's folder, so the LEFs are given here in full.
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["GDS_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: the DEF holds no cell {design}")

# Cells and blocks come in as their LEF abstracts, which are emptied and filled from their GDS.
blocks = {}
for path in os.environ.get("GDS_BLOCKS", "").split():
    library = pya.Layout()
    library.read(path)
    for cell in library.top_cells():
        blocks[cell.name] = cell
masters = set()
for path in options.lefdef_config.lef_files:
    with open(path) as lef:
        masters |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
placed = {layout.cell(index).name for index in top.each_child_cell()} & masters
for name in placed:
    layout.cell(name).clear()
for path in os.environ["GDS_CELLS"].split():
    layout.read(path)
for name, source in blocks.items():
    if name in placed:
        layout.cell(name).copy_tree(source)

empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    sys.exit(f"gds: no layout for {', '.join(empty)}")

# Pins on the drawn datatype too, so that wires of a parent level and the decks see metal there
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

# Only the design's own tree goes out.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(os.environ["GDS_OUT"])
print(f"gds: {design} with {len(placed)} cell kinds and {len(blocks)} blocks, written to {os.environ['GDS_OUT']}")
