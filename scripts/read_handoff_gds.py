# Read-back of one level's GDS in KLayout

import os
import re
import sys

import pya

level = os.environ["READ_LEVEL"]
folder = os.path.join(os.environ["READ_ROOT"], level)


def fail(reason):
    print(f"read {level} gds: FAIL ({reason})")
    sys.exit(1)


# Outline from the abstract
try:
    with open(f"{folder}/{level}.lef") as lef:
        text = lef.read()
except OSError as error:
    fail(str(error))
size = re.search(rf"^MACRO {level}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
if not size:
    fail(f"no SIZE of {level} in {level}.lef")
width, height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
try:
    layout.read(f"{folder}/{level}.gds")
except RuntimeError as error:
    fail(str(error))

# One top cell, named after the level, with the abstract's outline
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"top cells {', '.join(tops) or 'none'}, not {level}")
top = layout.top_cell()
box = top.dbbox()
if box.empty() or abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or \
        abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
    fail(f"the layout spans {box}, not the outline of {width} x {height} um in {level}.lef")

# Cells placed in the top cell, with the filler and, at the top, the tiles
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.cell_inst.size()
fillers = sum(count for name, count in placed.items() if name.startswith("FILLER"))
if not fillers:
    fail("no filler cells")
empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    fail(f"cells without a layout: {', '.join(empty[:4])}")
tiles = placed.get("mlse_tile", 0)
if level == "mlse_top" and not tiles:
    fail("no mlse_tile in the top cell")

print(f"read {level} gds: top cell {level}, {box.width():.3f} x {box.height():.3f} um as in {level}.lef, "
      f"{fillers} filler cells" + (f", {tiles} mlse_tile" if tiles else ""))
print(f"read {level} gds: pass")
