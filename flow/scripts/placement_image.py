# Placement picture from the rectangles of save_image.tcl
# Usage: klayout -zz -rd rects=FILE -rd image=FILE.png -r flow/scripts/placement_image.py

import pya

colors = {
    "die": 0x000000, "core": 0x808080, "macro": 0x5a5a78, "soft": 0xffd000,
    "hard": 0xff0000, "pin": 0x000000, "supply": 0x00a000, "cell": 0xc8c8c8,
    "wbuf": 0x1f77b4, "walk": 0xd62728, "order": 0x2ca02c, "resolve": 0x9467bd,
    "slot": 0xff7f0e, "response": 0x17becf, "slice": 0x8c564b, "ahb": 0xe377c2,
    "rewired": 0x1f3fff, "spare": 0x008080, "new": 0xff0000,
    "early2": 0x08306b, "early": 0x4292c6, "mean": 0xb0b0b0, "late": 0xef6548, "late2": 0x990000,
}
outlined = {"die", "core", "soft", "hard"}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("placement")
layers = {}
for index, name in enumerate(colors):
    layers[name] = layout.layer(index + 1, 0, name)

with open(rects) as source:
    for line in source:
        group, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(layers[group]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, name in enumerate(colors):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (index + 1)
    properties.name = name
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 1 if name in outlined else 0
    properties.width = 2 if name in outlined else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1100, 1400)
