# the README's layout picture, from the cell list of scripts/layout_cells.tcl
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

cells_file = os.environ["PICTURE_CELLS"]
png_file = os.environ["PICTURE_PNG"]


def fail(message):
    print(f"layout picture: FAIL, {message}")
    sys.exit(1)


# units in data-flow order, then the cells outside them
units = [
    ("lanes", "lane receivers", 0x1f77b4),
    ("u_alignment", "lane alignment", 0x17becf),
    ("u_assembler", "sample assembler", 0x9467bd),
    ("u_first", "first half-band", 0x2ca02c),
    ("u_second", "second half-band", 0xa6d854),
    ("u_mixer", "NCO and mixers", 0xff7f0e),
    ("u_modulator", "modulator", 0xd62728),
    ("u_config", "core config, store", 0x8c564b),
    ("u_ahb", "AHB slave", 0xe377c2),
    ("u_bridge", "config bridge", 0xf2c200),
    ("top", "clock, repair buffers", 0x9a9a9a),
    ("tap", "taps", 0xd4d4d4),
]
unit_index = {key: index for index, (key, _, _) in enumerate(units)}
lane_count = 4

macro_names = {
    "fakeram7_256x32": "table {}",
    "fakeram7_128x64": "store {}",
    "fakeregfile_32x46": "lane {} buffer",
}

# cell list
if not os.path.isfile(cells_file):
    fail(f"no cell list at {cells_file}")
dbu_per_micron = None
die = []
boxes = [[] for _ in units]
lanes_found = set()
macros = []
pins = []
with open(cells_file) as cells:
    for line in cells:
        fields = line.split()
        if fields[0] == "dbu":
            dbu_per_micron = int(fields[1])
        elif fields[0] == "die":
            corners = [int(value) for value in fields[1:]]
            die = [db.Point(x, y) for x, y in zip(corners[0::2], corners[1::2])]
        elif fields[0] == "cell":
            group = fields[1].replace("\\", "")
            lane = re.fullmatch(r"g_lane\[(\d+)\]\.\w+", group)
            if lane:
                key = "lanes"
                if group.endswith(".u_receiver"):
                    lanes_found.add(int(lane.group(1)))
            else:
                key = group if group in unit_index else "top"
            boxes[unit_index[key]].append(db.Box(*map(int, fields[2:6])))
        elif fields[0] == "macro":
            macros.append((fields[1].replace("\\", ""), fields[2], db.Box(*map(int, fields[3:7]))))
        elif fields[0] == "pin":
            pins.append(db.Box(*map(int, fields[2:6])))

if dbu_per_micron is None or len(die) < 4:
    fail(f"{cells_file} holds no die outline")
missing = [label for (key, label, _), found in zip(units, boxes) if key != "top" and not found]
missing += [f"lane {lane} receiver" for lane in range(lane_count) if lane not in lanes_found]
missing += [master for master in macro_names if master not in {macro[1] for macro in macros}]
if missing:
    fail("the database has no " + ", ".join(missing))

layout = db.Layout()
layout.dbu = 1.0 / dbu_per_micron
micron = dbu_per_micron
top = layout.create_cell("samarkand_dsm")
die_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
tag_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)
pin_layer = layout.layer(104, 0)
legend_layer = layout.layer(105, 0)
label_height = 3 * micron
gap = 0.8 * micron


def place_text(text, x, y, vertical=False, left=False):
    # klayout's own font is 0.7 um high at magnification 1
    glyphs = db.TextGenerator.default_generator().text(text, layout.dbu, label_height * layout.dbu / 0.7)
    box = glyphs.bbox()
    anchor = db.Trans(-box.left if left else -box.center().x, -box.center().y)
    turn = db.Trans(db.Trans.R90 if vertical else db.Trans.R0)
    glyphs.transform(db.Trans(int(x), int(y)) * turn * anchor)
    return glyphs


# cells
# gaps under 0.6 um (about two pixels) are closed so that each unit reads as one area,
# but never over another unit's cells
regions = [db.Region(found) for found in boxes]
every_cell = db.Region()
for region in regions:
    every_cell += region
closing = int(0.3 * micron)
unit_layers = []
for index, region in enumerate(regions):
    layer = layout.layer(index + 1, 0)
    top.shapes(layer).insert(region.sized(closing).sized(-closing) - (every_cell - region))
    unit_layers.append(layer)
top.shapes(die_layer).insert(db.Polygon(die))

# macros, named inside when the name fits, else on a tag below
for name, master, box in macros:
    if master not in macro_names:
        fail(f"macro {name} of {master} has no short name")
    label = macro_names[master].format(re.search(r"\[(\d+)\]", name).group(1))
    top.shapes(macro_layer).insert(box)
    glyphs = place_text(label, box.center().x, box.center().y)
    length = glyphs.bbox().width() + 2 * gap
    if length < box.width() and label_height + 2 * gap < box.height():
        top.shapes(text_layer).insert(glyphs)
    elif length < box.height() and label_height + 2 * gap < box.width():
        top.shapes(text_layer).insert(place_text(label, box.center().x, box.center().y, vertical=True))
    else:
        glyphs = place_text(label, box.center().x, box.bottom - 2 * gap - label_height / 2)
        top.shapes(text_layer).insert(glyphs)
        top.shapes(tag_layer).insert(glyphs.bbox().enlarged(gap, gap))

# dac code edge
if pins:
    edge = db.Box()
    for pin in pins:
        edge += pin
    bar = db.Box(edge.right, edge.bottom, edge.right + int(1.5 * micron), edge.top)
    top.shapes(pin_layer).insert(bar)
    top.shapes(text_layer).insert(place_text("DAC codes", bar.right + 3 * micron, bar.center().y, left=True))

# legend below the die, down the columns in data-flow order
die_box = db.Polygon(die).bbox()
rows = (len(units) + 2) // 3
pitch = int(5.5 * micron)
first_row = die_box.bottom - 6 * micron
for index, (_, label, _) in enumerate(units):
    column, row = divmod(index, rows)
    x = die_box.left + column * die_box.width() // 3
    y = first_row - row * pitch
    swatch = db.Box(x, y - label_height // 2, x + int(1.2 * label_height), y + label_height // 2)
    top.shapes(unit_layers[index]).insert(swatch)
    top.shapes(legend_layer).insert(swatch)
    top.shapes(text_layer).insert(place_text(label, swatch.right + 1.5 * micron, y, left=True))

# view
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()


def show(layer, colour, frame=None, width=0, filled=True):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = 0 if filled else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# each layer is drawn over the ones listed before it
show(die_layer, 0xffffff, frame=0x000000, width=2)
for layer, (_, _, colour) in zip(unit_layers, units):
    show(layer, colour)
show(legend_layer, 0x000000, width=1, filled=False)
show(macro_layer, 0xffffff, frame=0x202020, width=2)
show(pin_layer, 0x000000)
show(tag_layer, 0xffffff, frame=0x404040, width=1)
show(text_layer, 0x000000)
view.max_hier()

# image
margin = 3 * micron
bottom = first_row - (rows - 1) * pitch - label_height
world = db.Box(die_box.left - margin, bottom - margin, die_box.right + margin, die_box.top + margin).to_dtype(layout.dbu)
width = 800
height = round(width * world.height() / world.width())
os.makedirs(os.path.dirname(os.path.abspath(png_file)), exist_ok=True)
view.save_image_with_options(png_file, width, height, 0, 3, 0, world, False)
print(f"layout picture: {png_file}, {width} x {height} px, {sum(map(len, boxes))} cells, {len(macros)} macros")
