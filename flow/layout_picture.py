import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, image_path = sys.argv[1:3]
lef_paths = os.environ["PICTURE_LEFS"].split()
WIDTH_PIXELS = 900
SHORTEST_WIRE_UM = 100.0
PHYSICAL_ONLY = ("fill_", "tapvpwrvgnd_", "decap_")

# ROUTED LAYOUT
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_paths
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_cell_outlines = False
config.produce_routing = True
config.routing_datatype = 0
config.produce_special_routing = True
config.special_routing_datatype = 100
source = db.Layout()
source.read(def_path, options)
top = source.top_cell()
die = top.bbox()

# CELL OUTLINES
# The DEF reader gives the standard cells no outline, so each is drawn at its LEF size.
sizes = {}
for path in lef_paths:
    with open(path) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = db.Box(0, 0, round(float(width) / source.dbu), round(float(height) / source.dbu))

cells = db.Region()
macros = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes or any(part in name for part in PHYSICAL_ONLY):
        continue
    outline = sizes[name].transformed(instance.trans)
    if name.startswith("sky130_sram_"):
        macros.insert(outline)
    else:
        cells.insert(outline)

# PICTURE
# Signal wires only (the regular nets' routing), and of those the longer ones, because the short
# ones cover the cell areas completely at this scale.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("wpe")
canvas.shapes(picture.layer(1, 0)).insert(db.Box(die))
canvas.shapes(picture.layer(2, 0)).insert(cells.merged())
canvas.shapes(picture.layer(3, 0)).insert(macros)
shortest = round(SHORTEST_WIRE_UM / source.dbu)
metals = ["met1", "met2", "met3", "met4"]
signal_layers = {source.get_info(index).name: index for index in source.layer_indexes()
                 if source.get_info(index).datatype == config.routing_datatype}
for number, metal in enumerate(metals, start=11):
    wires = db.Region()
    if metal in signal_layers:
        for shape in top.shapes(signal_layers[metal]).each():
            box = shape.bbox()
            if max(box.width(), box.height()) >= shortest:
                wires.insert(box)
    if wires.is_empty():
        sys.exit(f"layout picture: no signal wires on {metal} in {def_path}")
    canvas.shapes(picture.layer(number, 0)).insert(wires)

# STYLE
# The last layer in the list is drawn on top.
view = lay.LayoutView()
view.set_config("background-color", "#0d1117")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
styles = [
    (1, 0x0d1117, 0x8b949e, 1),  # die outline
    (2, 0x9aa0a8, 0x9aa0a8, 0),  # standard cells
    (3, 0x1f2a36, 0xa8b6c4, 0),  # SRAM macros
    (11, 0x4f8ff7, 0x4f8ff7, 0),  # met1
    (12, 0xf25f5c, 0xf25f5c, 0),  # met2
    (13, 0x5cc46a, 0x5cc46a, 0),  # met3
    (14, 0xf2c94c, 0xf2c94c, 0),  # met4
]
for number, fill, frame, pattern in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

# Three samples a pixel, with lines one sample wide, so that a lone wire shows as a faint line.
area = db.DBox(die.left * source.dbu, die.bottom * source.dbu, die.right * source.dbu, die.top * source.dbu)
height_pixels = round(WIDTH_PIXELS * area.height() / area.width())
view.save_image_with_options(image_path, WIDTH_PIXELS, height_pixels, 0, 3, 1.0, area, False)
print(f"layout picture: {image_path}, {WIDTH_PIXELS} x {height_pixels} pixels, {cells.count()} cells, "
      f"{macros.count()} macros, wires of {SHORTEST_WIRE_UM:g} um and longer on {', '.join(metals)}")
