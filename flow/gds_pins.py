import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWN_DATATYPE = 20

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1

layout.write(path)
print(f"{path}: {copied} pin shapes copied to datatype {DRAWN_DATATYPE}")
