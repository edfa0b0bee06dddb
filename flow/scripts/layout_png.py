# Picture of a placement from a list of boxes (kind x0 y0 x1 y1, in um), for
# klayout -zz -rd boxes=FILE -rd png=PNG -rd width=W -rd height=H
import pya

styles = {
    "die": (0x000000, 1),
    "cell": (0xb0b0b0, 0),
    "flop": (0x40a040, 0),
    "sram": (0x3060c0, 0),
    "pin": (0xe02020, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("slice")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(styles)}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in corners)
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for number, (kind, (color, dither)) in enumerate(styles.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
