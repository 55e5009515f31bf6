import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

arguments = sys.argv[1:]
# A metal fix's list of used spares is drawn over the groups, one red mark for each used cell.
used_names = set()
if arguments and arguments[0] == "--used":
    used_names = {line.split()[0] for line in open(arguments[1]) if line.strip()}
    arguments = arguments[2:]
table_path, def_path, image_path = arguments[0:3]
lef_paths = arguments[3:]
WIDTH_PIXELS = 900
MARK_UM = 14.0
STATION_REGIONS = ("channel_lower", "channel_middle", "channel_upper", "trigger_path")

# DIE AND MACROS
sizes = {}
for path in lef_paths:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
macros = [(master, float(x) / units, float(y) / units)
          for master, x, y in re.findall(r"^\s*- \S+ (sky130_sram_\S+) [^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", text, re.M)]
if not macros:
    sys.exit(f"spare picture: no SRAM in {def_path}")

# GROUPS
# One mark for each group or station, at the mean place of its cells.
places = {}
used = []
for row in csv.DictReader(line for line in open(table_path) if not line.startswith("#")):
    places.setdefault((row["region"], row["group"]), []).append((float(row["x_um"]), float(row["y_um"])))
    if row["instance"] in used_names:
        used.append((float(row["x_um"]), float(row["y_um"])))
if len(used) != len(used_names):
    sys.exit(f"spare picture: {len(used_names) - len(used)} used spares are not in {table_path}")
if not places:
    sys.exit(f"spare picture: {table_path} lists no spare")

# PICTURE
picture = db.Layout()
picture.dbu = 0.01
canvas = picture.create_cell("spares")
canvas.shapes(picture.layer(1, 0)).insert(db.DBox(*die))
for master, x, y in macros:
    width, height = sizes[master]
    canvas.shapes(picture.layer(2, 0)).insert(db.DBox(x, y, x + width, y + height))
half = MARK_UM / 2
groups = stations = 0
for (region, _), points in places.items():
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    station = region in STATION_REGIONS
    layer = 4 if station else 3
    size = half
    canvas.shapes(picture.layer(layer, 0)).insert(db.DBox(x - size, y - size, x + size, y + size))
    stations += station
    groups += not station

for x, y in used:
    canvas.shapes(picture.layer(5, 0)).insert(db.DBox(x - half, y - half, x + half, y + half))

# STYLE
view = lay.LayoutView()
view.set_config("background-color", "#0d1117")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, fill, frame, pattern in [(1, 0x0d1117, 0x8b949e, 1), (2, 0x1f2a36, 0xa8b6c4, 0),
                                     (3, 0x5cc46a, 0x5cc46a, 0), (4, 0xf2b84b, 0xf2b84b, 0),
                                     (5, 0xf85149, 0xf85149, 0)]:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
area = db.DBox(*die)
view.save_image_with_options(image_path, WIDTH_PIXELS, round(WIDTH_PIXELS * area.height() / area.width()), 0, 3, 1.0,
                             area, False)
print(f"spare picture: {image_path}, {groups} groups (green), {stations} buffer stations (amber), "
      f"{len(used)} used spares (red), {len(macros)} macros")
