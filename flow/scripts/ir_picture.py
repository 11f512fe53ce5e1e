# =============================================================================
# ir_picture.py    KLayout drop map of both supply rails
# =============================================================================

# Run as: klayout -zz -r ir_picture.py -rd folder=DIR -rd feeds=FILE -rd supply=V -rd bar=PCT
#         [-rd counting_VDD=NAME -rd counting_VSS=NAME]
import csv
import os

import pya

BIN = 2.5
PAD = 16.0
GAP = 30.0
BANDS = 10

# Drop bands from 0 to the bar, then one colour above it
ramp = [0x2c3e91, 0x2f64b8, 0x2f8fce, 0x3ab5c9, 0x5ccba0, 0x9bd86c, 0xd8dd4a, 0xf5b83a, 0xf07f2e, 0xd9432b]
over = 0xc020c0

supply_volts = float(supply)
bar_pct = float(bar)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("mre_ir")
style = {}


def layer(name, color, pattern, width=1):
    if name not in style:
        style[name] = (len(style) + 1, color, pattern, width)
        layout.layer(style[name][0], 0, name)
    return layout.find_layer(style[name][0], 0)


def um(value):
    return int(round(value * 1000))


def box(layer_index, x1, y1, x2, y2):
    top.shapes(layer_index).insert(pya.Box(um(x1), um(y1), um(x2), um(y2)))


def frame(layer_index, x1, y1, x2, y2, width):
    points = [pya.Point(um(x1), um(y1)), pya.Point(um(x2), um(y1)), pya.Point(um(x2), um(y2)),
              pya.Point(um(x1), um(y2)), pya.Point(um(x1), um(y1))]
    top.shapes(layer_index).insert(pya.Path(points, um(width)))


def label(text, x, y):
    top.shapes(layer("text", 0x000000, 0)).insert(pya.Text(text, pya.Trans(um(x), um(y))))


# Outline and macros
die = None
macros = []
with open(os.path.join(folder, "macros.txt")) as stream:
    for line in stream:
        kind, *values = line.split()
        corners = [float(value) for value in values]
        if kind == "die":
            die = corners
        else:
            macros.append(corners)
width, height = die[2], die[3]

bumps = {"VDD": set(), "VSS": set()}
with open(feeds) as stream:
    for row in csv.reader(line for line in stream if not line.startswith("#")):
        if row[0] in bumps:
            bumps[row[0]].add((float(row[1]), float(row[2])))

band_layers = [layer(f"band{index}", color, 0) for index, color in enumerate(ramp)]
over_layer = layer("over", over, 0)
worst = {}
for panel, net in enumerate(("VDD", "VSS")):
    base = (1 - panel) * (height + GAP)
    volts = supply_volts if net == "VDD" else 0.0
    bins = {}
    with open(os.path.join(folder, f"{net}.voltage.csv")) as stream:
        reader = csv.reader(stream)
        next(reader)
        for row in reader:
            x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            drop_pct = 100.0 * abs(volts - voltage) / supply_volts
            key = (int(x // BIN), int(y // BIN))
            bins[key] = max(bins.get(key, 0.0), drop_pct)
    worst[net] = max(bins.values())
    for (column, row), drop_pct in bins.items():
        band = int(drop_pct / bar_pct * BANDS)
        target = band_layers[band] if band < BANDS else over_layer
        box(target, column * BIN, base + row * BIN, (column + 1) * BIN, base + (row + 1) * BIN)

    for x1, y1, x2, y2 in macros:
        frame(layer("macro", 0x606060, 0), x1, base + y1, x2, base + y2, 0.6)
    for x, y in bumps[net]:
        frame(layer("bump", 0x000000, 0), x - PAD / 2, base + y - PAD / 2, x + PAD / 2, base + y + PAD / 2, 0.8)
        box(layer("bump_centre", 0x000000, 0), x - 1.2, base + y - 1.2, x + 1.2, base + y + 1.2)
    frame(layer("die", 0x000000, 0), 0, base, width, base + height, 1.0)
    counting = globals().get(f"counting_{net}")
    caption = f"{net}  worst {worst[net]:.2f}%"
    if counting:
        caption += f"  ({counting} counting)"
    label(caption, 0, base + height + 4)

# Legend
legend_x = width + 12
step = (2 * height + GAP) / (BANDS + 2)
for index in range(BANDS + 1):
    y = index * step
    target = band_layers[index] if index < BANDS else over_layer
    box(target, legend_x, y, legend_x + 10, y + step * 0.8)
    if index < BANDS:
        text = f"{index * bar_pct / BANDS:.1f} to {(index + 1) * bar_pct / BANDS:.1f}%"
    else:
        text = f"over {bar_pct:.1f}%"
    label(text, legend_x + 13, y + step * 0.2)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "7")
view.set_config("text-color", "#000000")
view.max_hier()
for name, (number, color, pattern, line_width) in style.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(pya.DBox(-5, -5, legend_x + 60, 2 * height + GAP + 15))
view.save_image(os.path.join(folder, "ir_drop.png"), 1400, 1120)
