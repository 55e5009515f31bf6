import re
import sys

import klayout.db as db
import klayout.lay as lay

report_path, released_def, eco_def, image_path = sys.argv[1:5]
lef_paths = sys.argv[5:]
WIDTH_PIXELS = 900
MARK_UM = 18.0

# DIE AND MACROS
sizes = {}
for path in lef_paths:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))


def placements(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    found = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", text, re.M):
        found[name.replace("\\", "")] = (master, float(x) / units, float(y) / units)
    return die, found


die, eco_cells = placements(eco_def)
_, released_cells = placements(released_def)

# ECO CELLS
added = []
removed = []
for line in open(report_path):
    match = re.match(r"ECO cell (\S+)\s+(\S+)\s+([\d.]+)\s+([\d.]+)$", line.strip())
    if match:
        added.append((match.group(1), float(match.group(3)), float(match.group(4))))
    match = re.match(r"\s*removed (\S+)$", line.rstrip())
    if match:
        name = match.group(1).replace("\\", "")
        if name not in released_cells:
            sys.exit(f"eco picture: removed cell {name} is not in {released_def}")
        removed.append((name, released_cells[name][1], released_cells[name][2]))
if not added or not removed:
    sys.exit(f"eco picture: {report_path} lists {len(added)} added and {len(removed)} removed cells")

# PICTURE
picture = db.Layout()
picture.dbu = 0.01
canvas = picture.create_cell("eco")
canvas.shapes(picture.layer(1, 0)).insert(db.DBox(*die))
macros = 0
for name, (master, x, y) in eco_cells.items():
    if master.startswith("sky130_sram_"):
        width, height = sizes[master]
        canvas.shapes(picture.layer(2, 0)).insert(db.DBox(x, y, x + width, y + height))
        macros += 1
half = MARK_UM / 2
for layer, marks in ((3, removed), (4, added)):
    for name, x, y in marks:
        canvas.shapes(picture.layer(layer, 0)).insert(db.DBox(x - half, y - half, x + half, y + half))

# STYLE
view = lay.LayoutView()
view.set_config("background-color", "#0d1117")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, fill, frame, pattern in [(1, 0x0d1117, 0x8b949e, 1), (2, 0x1f2a36, 0xa8b6c4, 0),
                                     (3, 0xf25f5c, 0xf25f5c, 0), (4, 0x5cc46a, 0x5cc46a, 0)]:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
area = db.DBox(*die)
view.save_image_with_options(image_path, WIDTH_PIXELS, round(WIDTH_PIXELS * area.height() / area.width()), 0, 3, 1.0,
                             area, False)
print(f"eco picture: {image_path}, {len(added)} added cells (green), {len(removed)} removed (red), {macros} macros")
