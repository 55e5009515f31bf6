import sys

import klayout.db as db
import klayout.lay as lay

edges_path, image_path, width_um, height_um = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
WIDTH_PIXELS = 900
LAYERS = {"trunk": 1, "smp": 2, "h": 3, "q": 4, "qreg": 5}

# CONNECTIONS
# Each driver-to-load connection is drawn as a straight line, coloured by domain.
picture = db.Layout()
picture.dbu = 0.01
canvas = picture.create_cell("clocks")
canvas.shapes(picture.layer(9, 0)).insert(db.DBox(0, 0, width_um, height_um))
counts = dict.fromkeys(LAYERS, 0)
with open(edges_path) as handle:
    for line in handle:
        domain, x1, y1, x2, y2 = line.split()
        if domain not in LAYERS:
            sys.exit(f"clock picture: unknown domain {domain}")
        path = db.DPath([db.DPoint(float(x1), float(y1)), db.DPoint(float(x2), float(y2))], 3.0)
        canvas.shapes(picture.layer(LAYERS[domain], 0)).insert(path)
        counts[domain] += 1
if not all(counts.values()):
    sys.exit(f"clock picture: a domain has no connections in {edges_path}")

# STYLE
view = lay.LayoutView()
view.set_config("background-color", "#0d1117")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, colour in [(9, 0x8b949e), (2, 0x4f8ff7), (5, 0xc08cf2), (4, 0x5cc46a), (3, 0xf2c94c), (1, 0xf25f5c)]:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if number != 9 else 1
    view.insert_layer(view.end_layers(), node)
area = db.DBox(0, 0, width_um, height_um)
view.save_image_with_options(image_path, WIDTH_PIXELS, round(WIDTH_PIXELS * height_um / width_um), 0, 3, 1.0, area, False)
print("clock picture: " + ", ".join(f"{domain} {count}" for domain, count in counts.items()))
