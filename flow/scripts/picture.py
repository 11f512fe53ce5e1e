# =============================================================================
# picture.py    KLayout picture of the placed layout
# =============================================================================

# Run as: klayout -zz -r picture.py -rd boxes=FILE -rd image=FILE.png
import pya

style = {
    "die": (0x000000, 1),
    "core": (0x808080, 1),
    "cell": (0x9ab0c8, 0),
    "flop": (0x4a7fb5, 0),
    "tap": (0xc0c0c0, 0),
    "macro": (0xe0a040, 0),
    "spare": (0xd0207a, 0),
    "hard": (0xd03030, 5),
    "soft": (0x30a030, 5),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("mre")
layers = {}
for index, kind in enumerate(style):
    layers[kind] = layout.layer(index + 1, 0, kind)

with open(boxes) as stream:
    for line in stream:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (int(value) for value in corners)
        shape = pya.Box(x1, y1, x2, y2)
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(pya.Path([pya.Point(x1, y1), pya.Point(x2, y1), pya.Point(x2, y2),
                                                      pya.Point(x1, y2), pya.Point(x1, y1)], 200))
        else:
            top.shapes(layers[kind]).insert(shape)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
for kind, (color, pattern) in style.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(style).index(kind) + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image, 1600, 840)
