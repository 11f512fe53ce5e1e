# =============================================================================
# eco_picture.py    Picture of what a metal-only ECO changed in the GDS
# =============================================================================

# Run as: klayout -zz -r eco_picture.py -rd before=GDS -rd after=GDS
#         -rd window=X1,Y1,X2,Y2 -rd image=FILE.png
# Inside the window (um), the metal of M1 to M7 of the changed GDS is drawn
# in light grey, the shapes that the change added in red and the shapes
# that it removed in blue, each found by an XOR of the two GDS files layer
# by layer. It prints the area of each layer's difference inside the window.
import pya

# M1 to M7 of the platform's GDS
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}

corners = [float(value) for value in window.split(",")]
if len(corners) != 4 or corners[0] >= corners[2] or corners[1] >= corners[3]:
    raise RuntimeError(f"eco_picture: window must be X1,Y1,X2,Y2 in um, not {window}")


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def clipped(layout, number, box):
    index = layout.find_layer(number, 0)
    if index is None:
        raise RuntimeError(f"eco_picture: no layer {number}/0 in the GDS")
    region = pya.Region(layout.top_cell().begin_shapes_rec_touching(index, box))
    return region & pya.Region(box)


old = load(before)
new = load(after)
box_old = pya.DBox(*corners).to_itype(old.dbu)
box_new = pya.DBox(*corners).to_itype(new.dbu)

picture = pya.Layout()
picture.dbu = new.dbu
top = picture.create_cell("eco")
grey = picture.layer(1, 0)
added = picture.layer(2, 0)
removed = picture.layer(3, 0)
changes = 0
for name, number in METALS.items():
    region_old = clipped(old, number, box_old)
    region_new = clipped(new, number, box_new)
    plus = region_new - region_old
    minus = region_old - region_new
    top.shapes(grey).insert(region_new)
    top.shapes(added).insert(plus)
    top.shapes(removed).insert(minus)
    area = (plus.area() + minus.area()) * new.dbu * new.dbu
    changes += plus.count() + minus.count()
    print(f"eco_picture: {name} added {plus.count()} shapes, removed {minus.count()}, {area:.3f} um2 changed")
if changes == 0:
    raise RuntimeError("eco_picture: the two GDS files do not differ inside the window")

scratch = image + ".gds"
picture.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, False)
view.max_hier()
for layer, colour in ((grey, 0xd8d8d8), (added, 0xd02020), (removed, 0x2040d0)):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer + 1}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(*corners))
width = 1200
height = max(1, round(width * (corners[3] - corners[1]) / (corners[2] - corners[0])))
view.save_image(image, width, height)
import os
os.remove(scratch)
print(f"picture: {image}")
