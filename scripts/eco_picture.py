import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Lower routing layers and their vias of the ASAP7 GDS, as (layer, datatype): the layers that a
# metal-only ECO routed on M2 to M5 can change
LAYERS = [
    ("M1", (19, 0)), ("V1", (21, 0)), ("M2", (20, 0)), ("V2", (25, 0)), ("M3", (30, 0)),
    ("V3", (35, 0)), ("M4", (40, 0)), ("V4", (45, 0)), ("M5", (50, 0)),
]
BACKGROUND = {"M1": "#e3e3e3", "M2": "#d6e0ee", "M3": "#d3e7dd", "M4": "#e4dbef", "M5": "#f3e2cf"}
ADDED = {"M1": "#505050", "M2": "#1f5fbf", "M3": "#1b8a4c", "M4": "#7a3fb0", "M5": "#d06a00"}
REMOVED_COLOR = "#c8102e"

# Layers added for the picture
REMOVED = (1000, 0)
REGION = (1001, 0)
LABEL = (1002, 0)


def fail(message):
    print(f"eco_picture: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser(prog="eco_picture")
parser.add_argument("start", help="GDS before the ECO")
parser.add_argument("final", help="GDS after the ECO")
parser.add_argument("png")
parser.add_argument("--window", required=True, help="X0,Y0,X1,Y1 in um")
parser.add_argument("--region", action="append", default=[], help="NAME=X0,Y0,X1,Y1 in um, outlined and named")
parser.add_argument("--width", type=int, default=2400)
arguments = parser.parse_args()

for path in (arguments.start, arguments.final):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
match = re.fullmatch(r"([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)", arguments.window)
if not match:
    fail(f"cannot read window {arguments.window}")
window = db.DBox(*[float(value) for value in match.groups()])
regions = []
for text in arguments.region:
    match = re.fullmatch(r"([^=]+)=([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)", text)
    if not match:
        fail(f"cannot read region {text}")
    regions.append((match.group(1), db.DBox(*[float(value) for value in match.groups()[1:]])))


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def shapes(layout, source):
    # Every shape of one layer within the window, flattened and merged
    index = layout.find_layer(*source)
    if index is None:
        fail(f"no layer {source[0]}/{source[1]} in the layout")
    box = window.to_itype(layout.dbu)
    top = layout.top_cells()[0]
    region = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
    region.merge()
    return region


start = read(arguments.start)
final = read(arguments.final)
if abs(start.dbu - final.dbu) > 1e-12:
    fail("the two layouts have different database units")

picture = db.Layout()
picture.dbu = final.dbu
top = picture.create_cell("ECO")
dbu = picture.dbu
removed_layer = picture.layer(db.LayerInfo(*REMOVED))
counts = []
for name, source in LAYERS:
    before = shapes(start, source)
    after = shapes(final, source)
    added = after - before
    removed = before - after
    top.shapes(picture.layer(db.LayerInfo(source[0], 0))).insert(after)
    top.shapes(picture.layer(db.LayerInfo(source[0], 1))).insert(added)
    top.shapes(removed_layer).insert(removed)
    counts.append(f"{name} +{added.count()} -{removed.count()}")
print("eco_picture: shapes added and removed in the window: " + ", ".join(counts))

# Regions, outlined and named
region_layer = picture.layer(db.LayerInfo(*REGION))
label_layer = picture.layer(db.LayerInfo(*LABEL))
generator = db.TextGenerator.default_generator()
line = window.width() / arguments.width
for name, box in regions:
    outer = db.Region(box.to_itype(dbu))
    inner = db.Region(box.enlarged(-2 * line, -2 * line).to_itype(dbu))
    top.shapes(region_layer).insert(outer - inner)
    text = generator.text(name, dbu, 1.0)
    scale = min(0.9 * box.width() / (text.bbox().width() * dbu), 1.6 / (text.bbox().height() * dbu))
    text = generator.text(name, dbu, scale)
    text.move(round(box.left / dbu) - text.bbox().left, round((box.top + 0.4) / dbu) - text.bbox().bottom)
    top.shapes(label_layer).insert(text)

view = lay.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()


def show(source, fill, frame_color, dither, width=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{source[0]}/{source[1]}@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame_color[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Listed from the bottom of the picture up: every metal as it is after the ECO, pale; what the ECO
# added, in strong colours; what it took away, outlined in red
for name, source in LAYERS:
    if name in BACKGROUND:
        show((source[0], 0), BACKGROUND[name], BACKGROUND[name], 0)
for name, source in LAYERS:
    if name in ADDED:
        show((source[0], 1), ADDED[name], ADDED[name], 0)
    else:
        show((source[0], 1), "#000000", "#000000", 0)
show(REMOVED, "#ffffff", REMOVED_COLOR, 1, 1)
show(REGION, "#2b2b2b", "#2b2b2b", 0)
show(LABEL, "#1a1a1a", "#1a1a1a", 0)

height = round(arguments.width * (window.height() + 2.5) / window.width())
view_box = db.DBox(window.left, window.bottom, window.right, window.top + 2.5)
view.save_image_with_options(arguments.png, arguments.width, height, 0, 2, 0, view_box, False)
if not os.path.isfile(arguments.png) or os.path.getsize(arguments.png) == 0:
    fail(f"no picture written to {arguments.png}")
print(f"eco_picture: {arguments.png} {arguments.width} x {height} px")
