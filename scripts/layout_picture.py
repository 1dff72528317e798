import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Drawn layers of the ASAP7 GDS: (layer, datatype), fill, frame, dither pattern. M8 and M9 (the
# supply mesh over the whole top) and the vias are left out, so that the blocks below show.
BOUNDARY = (100, 0)
DIE = (235, 0)
ROUTING = [
    ((20, 0), "#c9d8ec", "#c9d8ec", 0),
    ((30, 0), "#bcd0f0", "#bcd0f0", 0),
    ((40, 0), "#bfe3d5", "#bfe3d5", 0),
    ((50, 0), "#dccbee", "#dccbee", 0),
    ((60, 0), "#f5d6b3", "#f5d6b3", 0),
    ((70, 0), "#e6e6e6", "#e6e6e6", 0),
]

# Physical-only cells, left out so that the placed logic shows
PHYSICAL_CELLS = re.compile(r"^(DECAP|FILLER|TAPCELL)")

# Layers added for the picture
OUTLINE = (1000, 0)
MACRO = (1001, 0)
REGION = (1002, 0)
BACKDROP = (1003, 0)
LABEL = (1004, 0)


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def instance_name(layout, instance):
    for key, value in layout.properties(instance.prop_id):
        if key == 1:
            return value
    return instance.cell.name


def short_labels(names):
    # First level of the instance path, with the indexes below it where that alone is ambiguous
    # (reorder/row_macro[2].rows/memory becomes reorder[2])
    first = [re.split(r"[/.]", name)[0] for name in names]
    labels = []
    for name, head in zip(names, first):
        if first.count(head) > 1:
            head += "".join(re.findall(r"\[\d+\]", name[len(head):]))
        labels.append(head)
    return labels


def has_shapes(layout, cell):
    return any(not cell.bbox_per_layer(index).empty() for index in layout.layer_indexes())


parser = argparse.ArgumentParser(prog="layout_picture")
parser.add_argument("layout", help="GDS of the level")
parser.add_argument("png")
parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block placed in the level")
parser.add_argument("--lef", action="append", default=[], help="LEF of more macros")
parser.add_argument("--region", action="append", default=[], help="NAME=X0,Y0,X1,Y1 in um, outlined and named")
parser.add_argument("--width", type=int, default=2000)
arguments = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
sram_lefs = [os.path.join(platform, "lef", name + ".lef")
             for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64")]
for path in [arguments.layout] + arguments.block + sram_lefs + arguments.lef:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
if not os.path.isdir(os.path.dirname(os.path.abspath(arguments.png))):
    fail(f"no folder for {arguments.png}")

regions = []
for text in arguments.region:
    match = re.fullmatch(r"([^=]+)=([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)", text)
    if not match:
        fail(f"cannot read region {text}")
    regions.append((match.group(1), db.DBox(*[float(value) for value in match.groups()[1:]])))

# Level and blocks
layout = db.Layout()
layout.read(arguments.layout)
if len(layout.top_cells()) != 1:
    fail(f"{arguments.layout} has {len(layout.top_cells())} top cells")
top = layout.top_cells()[0]

block_names = set()
for path in arguments.block:
    source = db.Layout()
    source.read(path)
    if len(source.top_cells()) != 1:
        fail(f"{path} has {len(source.top_cells())} top cells")
    source_top = source.top_cells()[0]
    target = layout.cell(source_top.name)
    if target is None:
        fail(f"{source_top.name} from {path} is not placed in {arguments.layout}")
    if has_shapes(layout, target):
        print(f"layout_picture: {source_top.name} drawn as merged in {arguments.layout}")
    else:
        target.copy_tree(source_top)
        print(f"layout_picture: {source_top.name} drawn from {path}")
    block_names.add(source_top.name)

removed = 0
for cell in list(layout.each_cell()):
    physical = [instance for instance in cell.each_inst() if PHYSICAL_CELLS.match(instance.cell.name)]
    for instance in physical:
        instance.delete()
    removed += len(physical)

# Macros and blocks, in the level's coordinates
sizes = lef_sizes(sram_lefs + arguments.lef)
placed = {layout.cell(index) for cell in layout.each_cell() for index in cell.each_child_cell()}
unknown = sorted(cell.name for cell in placed if cell.name not in sizes and not has_shapes(layout, cell))
if unknown:
    fail(f"no layout and no LEF for {' '.join(unknown)}: give its GDS (--block) or LEF (--lef)")
blocks = []
macros = []


def collect(cell, transformation, depth):
    found = []
    for instance in cell.each_inst():
        name = instance.cell.name
        if name not in sizes and name not in block_names:
            continue
        placement = transformation * instance.dcplx_trans
        if name in block_names:
            box = instance.cell.dbbox().transformed(placement)
            blocks.append((instance_name(layout, instance), box))
            if depth == 0:
                collect(instance.cell, placement, 1)
        else:
            width, height = sizes[name]
            found.append((instance_name(layout, instance), db.DBox(0, 0, width, height).transformed(placement)))
    for (name, box), label in zip(found, short_labels([name for name, _ in found])):
        macros.append((label, box))


collect(top, db.DCplxTrans(), 0)
for cell in list(layout.each_cell()):
    abstracts = [instance for instance in cell.each_inst()
                 if instance.cell.name in sizes and instance.cell.name not in block_names]
    for instance in abstracts:
        instance.delete()
die = top.dbbox()
print(f"layout_picture: {len(blocks)} blocks, {len(macros)} macros, {removed} physical-only cells left out")

# Outlines and labels
outline_layer = layout.layer(db.LayerInfo(*OUTLINE))
macro_layer = layout.layer(db.LayerInfo(*MACRO))
region_layer = layout.layer(db.LayerInfo(*REGION))
backdrop_layer = layout.layer(db.LayerInfo(*BACKDROP))
label_layer = layout.layer(db.LayerInfo(*LABEL))
generator = db.TextGenerator.default_generator()
dbu = layout.dbu


def frame(box, width):
    outer = db.Region(db.DBox(box).to_itype(dbu))
    inner = db.Region(db.DBox(box).enlarged(-width, -width).to_itype(dbu))
    return outer - inner


def label(text, box, most_height, backdrop=False):
    # Largest text up to most_height that fits 90% of the box, turned upright in a tall box
    plain = generator.text(text, dbu, 1.0)
    text_width = plain.bbox().width() * dbu
    text_height = plain.bbox().height() * dbu
    upright = box.height() > box.width() * 1.5
    across, along = (box.height(), box.width()) if upright else (box.width(), box.height())
    scale = min(0.9 * across / text_width, 0.6 * along / text_height, most_height / text_height)
    shapes = generator.text(text, dbu, scale)
    if upright:
        shapes.transform(db.ICplxTrans(1.0, 90, False, 0, 0))
    center = box.center()
    middle = shapes.bbox().center()
    shapes.move(round(center.x / dbu) - middle.x, round(center.y / dbu) - middle.y)
    if backdrop:
        margin = round(0.3 * scale * text_height / dbu)
        top.shapes(backdrop_layer).insert(shapes.bbox().enlarged(margin, margin))
    top.shapes(label_layer).insert(shapes)


def widest_gap(band, obstacles):
    # Block names go in the widest stretch of the band that no macro covers
    covered = sorted((box.left, box.right) for box in obstacles if box.overlaps(band))
    gaps = []
    left = band.left
    for start, end in covered:
        if start > left:
            gaps.append((start - left, left))
        left = max(left, end)
    if band.right > left:
        gaps.append((band.right - left, left))
    width, left = max(gaps)
    return db.DBox(left, band.bottom, left + width, band.top)


line = die.width() / arguments.width
for name, box in blocks:
    top.shapes(outline_layer).insert(frame(box, 3 * line))
    band = db.DBox(box.left, box.center().y - 6, box.right, box.center().y + 6)
    label(name, widest_gap(band, [macro for _, macro in macros]), 6.0, backdrop=True)
for name, box in macros:
    top.shapes(macro_layer).insert(db.DBox(box).to_itype(dbu))
    top.shapes(outline_layer).insert(frame(box, 2 * line))
    label(name, box, 3.5)
for name, box in regions:
    top.shapes(region_layer).insert(db.DBox(box).to_itype(dbu))
    top.shapes(outline_layer).insert(frame(box, 3 * line))
    label(name, box, 8.0)

# View
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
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


# Listed from the bottom of the picture up
show(DIE, "#ffffff", "#2b2b2b", 1, 1)
for source, fill, frame_color, dither in ROUTING:
    show(source, fill, frame_color, dither)
show(BOUNDARY, "#5b6f8c", "#5b6f8c", 0)
show(REGION, "#f4f4f4", "#9a9a9a", 2)
show(MACRO, "#f2e6c9", "#f2e6c9", 0)
show(OUTLINE, "#2b2b2b", "#2b2b2b", 0)
show(BACKDROP, "#ffffff", "#1a1a1a", 0, 1)
show(LABEL, "#1a1a1a", "#1a1a1a", 0)

picture = die.enlarged(die.width() * 0.01, die.width() * 0.01)
height = round(arguments.width * picture.height() / picture.width())
view.save_image_with_options(arguments.png, arguments.width, height, 0, 2, 0, picture, False)
if not os.path.isfile(arguments.png) or os.path.getsize(arguments.png) == 0:
    fail(f"no picture written to {arguments.png}")
print(f"layout_picture: {arguments.png} {arguments.width} x {height} px")
