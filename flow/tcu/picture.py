import sys

import klayout.db as db
import klayout.lay as lay

# Optional zoom window in um and image size in pixels after the two files
shapes_file, image, *window = sys.argv[1:]

# layer: fill, frame, dither pattern, frame width
styles = {
    "die": (0xffffff, 0x202020, 1, 2),
    "strap": (0xc8c8c8, 0xc8c8c8, 0, 1),
    "slice": (0xc9d9ef, 0x2f5f9f, 0, 2),
    "reserve": (0xf0a030, 0xf0a030, 5, 1),
    "cell": (0x3c9a3c, 0x3c9a3c, 0, 1),
    "register": (0x1f5f1f, 0x1f5f1f, 0, 1),
    "pin": (0xd02020, 0xd02020, 0, 2),
    "region": (0x000000, 0x9020c0, 1, 2),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tcu")
layers = {name: layout.layer(db.LayerInfo(number, 0, name)) for number, name in enumerate(styles, 1)}
with open(shapes_file) as lines:
    for line in lines:
        name, *box = line.split()
        left, bottom, right, top_y = (float(value) for value in box)
        top.shapes(layers[name]).insert(db.DBox(left, bottom, right, top_y))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, (fill, frame, pattern, width) in reversed(styles.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{name} {list(styles).index(name) + 1}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
if window:
    left, bottom, right, top_y, width, height = (float(value) for value in window)
    view.zoom_box(db.DBox(left, bottom, right, top_y))
    view.save_image(image, int(width), int(height))
else:
    view.zoom_box(top.dbbox().enlarged(5, 5))
    view.save_image(image, 1800, 620)
