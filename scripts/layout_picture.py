# Layout picture by unit

import argparse
import csv
import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Units in legend order
UNITS = [
    ("aligner", "aligner", "#1f77b4"),
    ("averager", "averager", "#ff7f0e"),
    ("correlator", "correlator", "#2ca02c"),
    ("transform", "transform", "#d62728"),
    ("tone", "tone", "#9467bd"),
    ("sequencer", "sequencer, registers", "#8c564b"),
    ("bus_slave", "bus slave", "#e377c2"),
    ("memory", "memory ports", "#17becf"),
    ("reset_sync", "reset sync", "#bcbd22"),
    ("clock_tree", "clock tree", "#7f7f7f"),
    ("unassigned", "unassigned", "#d9d9d9"),
]
SLICE_COLOR = "#000000"
MARKED_COLOR = "#ff00ff"
MACRO_COLOR = "#f2f2f2"
STRAP_COLOR = "#f0e8c8"
TEXT_COLOR = "#202020"

OVERSAMPLING = 3

# The built-in text font draws capitals only, each letter advancing 0.75 of its height
FONT_ADVANCE = 0.75


def fail(message):
    print(f"picture: FAIL, {message}")
    sys.exit(1)


def read_table(path, header):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path, newline="") as file:
        rows = list(csv.reader(file, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows or rows[0] != header:
        fail(f"{path} does not start with the header '{' '.join(header)}'")
    return rows[1:]


parser = argparse.ArgumentParser(description="Draw the placed cells of a unit map, coloured by unit.")
parser.add_argument("units", help="unit map written by scripts/unit_map.tcl")
parser.add_argument("png", help="picture to write")
parser.add_argument("--slices", help="slice table (register, instance, x_um, y_um), its registers marked")
parser.add_argument("--marked", help="instances to mark, a line each, such as the cells that an ECO added")
parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
arguments = parser.parse_args()

# Read the unit map
print(f"picture: reading {arguments.units}")
rows = read_table(arguments.units, ["kind", "name", "unit", "source", "x0_um", "y0_um", "x1_um", "y1_um"])
colors = {key: color for key, _, color in UNITS}
die = None
cells = []
macros = []
straps = []
for number, row in enumerate(rows, 2):
    if len(row) != 8:
        fail(f"line {number} of {arguments.units} has {len(row)} fields")
    kind, name, unit = row[:3]
    try:
        box = db.DBox(*(float(value) for value in row[4:]))
    except ValueError:
        fail(f"line {number} of {arguments.units} has a coordinate that is not a number")
    if kind == "die":
        die = box
    elif kind == "cell":
        if unit not in colors:
            fail(f"{name} has the unknown unit '{unit}'")
        cells.append((name, unit, box))
    elif kind == "macro":
        macros.append((name, box))
    elif kind == "strap":
        straps.append(box)
if die is None:
    fail(f"{arguments.units} gives no die area")
if not cells:
    fail(f"{arguments.units} lists no cell")
counts = {key: 0 for key, _, _ in UNITS}
for _, unit, _ in cells:
    counts[unit] += 1
print(f"picture: {len(cells)} cells, {len(macros)} macros, {len(straps)} M9 straps")

# Read the slice registers
slices = set()
if arguments.slices:
    print(f"picture: reading {arguments.slices}")
    rows = read_table(arguments.slices, ["register", "instance", "x_um", "y_um"])
    if any(len(row) != 4 for row in rows):
        fail(f"{arguments.slices} has a line without four fields")
    slices = {row[1] for row in rows}
    if not slices:
        fail(f"{arguments.slices} lists no register")
    missing = slices - {name for name, _, _ in cells}
    if missing:
        fail(f"{len(missing)} slice registers are not in the unit map, for example {sorted(missing)[0]}")
    print(f"picture: {len(slices)} slice registers")

# Read the marked cells
marked = set()
if arguments.marked:
    print(f"picture: reading {arguments.marked}")
    with open(arguments.marked) as file:
        marked = {line.strip() for line in file if line.strip()}
    if not marked:
        fail(f"{arguments.marked} lists no cell")
    missing = marked - {name for name, _, _ in cells}
    if missing:
        fail(f"{len(missing)} marked cells are not in the unit map, for example {sorted(missing)[0]}")
    print(f"picture: {len(marked)} marked cells")

# Legend entries
legend = [(label.upper(), key) for key, label, _ in UNITS if counts[key]]
if slices:
    legend.append(("SLICE REGISTERS", "slice"))
if marked:
    legend.append(("ECO CELLS", "marked"))

# Scale and legend size
# The text is a little larger than in proportion on a small picture, so that it can still be read.
text_px = round(9 + arguments.width / 320)
swatch_px = round(text_px * 1.25)
row_px = round(text_px * 1.8)
margin_px = text_px
scale = die.width() / (arguments.width - 2 * margin_px)
label_chars = max(len(label) for label, _ in legend)
column_px = swatch_px + 8 + math.ceil(label_chars * FONT_ADVANCE * text_px) + 20
columns = max(1, min(len(legend), (arguments.width - 2 * margin_px) // column_px))
legend_rows = math.ceil(len(legend) / columns)
column_px = (arguments.width - 2 * margin_px) // columns
legend_px = legend_rows * row_px + margin_px
height = round(die.height() / scale) + 2 * margin_px + legend_px

# Build the layout, one layer for each class, drawn in this order
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def add_layer(name, color, fill=True, width=1):
    index = layout.layer(len(styles) + 1, 0, name)
    styles.append((name, color, fill, width))
    return top.shapes(index)


add_layer("die", "#808080", fill=False).insert(die)
strap_shapes = add_layer("strap", STRAP_COLOR)
unit_shapes = {key: add_layer(key, color) for key, _, color in UNITS}
slice_shapes = add_layer("slice", SLICE_COLOR)
marked_shapes = add_layer("marked", MARKED_COLOR)
macro_shapes = add_layer("macro", MACRO_COLOR)
macro_frame_shapes = add_layer("macro_frame", "#404040", fill=False, width=2)
text_shapes = add_layer("text", TEXT_COLOR)

# Draw the cells and straps
# Slice registers are grown by a pixel on every side, so that a column of them reads as a line.
for name, unit, box in cells:
    unit_shapes[unit].insert(box)
    if name in slices:
        slice_shapes.insert(box.enlarged(scale, scale))
    if name in marked:
        marked_shapes.insert(box.enlarged(scale, scale))

for box in straps:
    strap_shapes.insert(box)


def text(string, height_um, x, y, vertical=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height_um / generator.dheight())
    rotation = 90 if vertical else 0
    place = db.ICplxTrans(1.0, rotation, False, round(x / layout.dbu), round(y / layout.dbu))
    text_shapes.insert(region, place)


# Label the macros along their long side, every label at the same size
labels = []
for name, box in macros:
    macro_shapes.insert(box)
    macro_frame_shapes.insert(box)
    label = name.split(".")[1] if name.count(".") >= 2 else name
    labels.append((label.replace("_", " ").upper(), box))
label_size = text_px * scale * 1.2
for label, box in labels:
    fit = 0.85 * max(box.width(), box.height()) / (len(label) * FONT_ADVANCE)
    label_size = min(label_size, fit, 0.5 * min(box.width(), box.height()))
for label, box in labels:
    length = len(label) * FONT_ADVANCE * label_size
    if box.height() > box.width():
        text(label, label_size, box.center().x + label_size / 2, box.center().y - length / 2, vertical=True)
    else:
        text(label, label_size, box.center().x - length / 2, box.center().y - label_size / 2)

# Draw the legend below the die
for number, (label, key) in enumerate(legend):
    column, row = number % columns, number // columns
    x = die.left + column * column_px * scale
    y = die.bottom - (margin_px + (row + 1) * row_px) * scale
    swatch = db.DBox(x, y, x + swatch_px * scale, y + text_px * scale)
    if key == "slice":
        slice_shapes.insert(swatch)
    elif key == "marked":
        marked_shapes.insert(swatch)
    else:
        unit_shapes[key].insert(swatch)
    text(label, text_px * scale, x + (swatch_px + 8) * scale, y)

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()
style_by_name = {name: (color, fill, width) for name, color, fill, width in styles}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    color, fill, width = style_by_name[layout.get_info(properties.layer_index()).name]
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    node.next()
view.max_hier()

target = db.DBox(die.left - margin_px * scale, die.bottom - (margin_px + legend_px) * scale,
                 die.right + margin_px * scale, die.top + margin_px * scale)
os.makedirs(os.path.dirname(os.path.abspath(arguments.png)), exist_ok=True)
view.save_image_with_options(arguments.png, arguments.width, height, 0, OVERSAMPLING, 0, target, False)
if not os.path.isfile(arguments.png) or os.path.getsize(arguments.png) == 0:
    fail(f"{arguments.png} was not written")
print(f"picture: wrote {arguments.png} ({arguments.width} x {height})")
