import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
try:
    layout.read(path)
except Exception as error:
    sys.exit(f"read-back: {path}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != ["wpe"]:
    sys.exit(f"read-back: {path} has the top cells {tops}, not wpe alone")
top = layout.top_cell()
box = top.dbbox()
print(f"gds {path}: top cell wpe, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")

# An SRAM that came only from the DEF would stand in the stream as an empty cell.
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("sky130_sram_"):
        continue
    layers = [layer for layer in layout.layer_indexes() if not cell.begin_shapes_rec(layer).at_end()]
    print(f"  {cell.name}: layout on {len(layers)} layers")
    if not layers:
        sys.exit(f"read-back: {path} holds no layout for {cell.name}")
