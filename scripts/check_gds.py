# runs in klayout: klayout -b -r scripts/check_gds.py -rd views=DIR
import os
import re
import sys

import pya

design = "samarkand_dsm"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")
# the kit ships the SRAM macros without layout, so their cells stay empty by name
empty_allowed = re.compile(r"fake.*")
required = ["M%d" % index for index in range(1, 10)] + ["V%d" % index for index in range(1, 9)]

gds_file = os.path.join(views, design + ".gds")
lef_file = os.path.join(views, design + ".lef")
misses = []


def fail(message):
    print("gds: FAIL, " + message)
    sys.exit(1)


def miss(message):
    misses.append(message)
    print("gds: FAIL, " + message)


# layer map and layer table of the platform
with open(os.path.join(platform, "asap7.lyt")) as source:
    technology = source.read()
layer_map = {}
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology):
    layer_map[name] = (int(layer), int(datatype))
with open(os.path.join(platform, "asap7.lyp")) as source:
    known = {(int(layer), int(datatype)) for layer, datatype in re.findall(r"<source>(\d+)/(\d+)@", source.read())}
known |= set(layer_map.values())
for name in required:
    if name not in layer_map:
        fail("the platform's layer map has no " + name)

# outline and pins from the abstract
try:
    with open(lef_file) as source:
        lef = source.read()
except OSError as error:
    fail("%s cannot be read: %s" % (lef_file, error))
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.MULTILINE)
if not size:
    fail(lef_file + " gives no SIZE")
width, height = float(size.group(1)), float(size.group(2))
pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.MULTILINE))

layout = pya.Layout()
try:
    layout.read(gds_file)
except Exception as error:
    fail("%s cannot be read: %s" % (gds_file, str(error).splitlines()[0]))

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail("the top cells are %s, not %s alone" % (tops, design))
top = layout.cell(design)

box = top.dbbox()
tolerance = layout.dbu
if abs(box.left) > tolerance or abs(box.bottom) > tolerance \
        or abs(box.right - width) > tolerance or abs(box.top - height) > tolerance:
    miss("the top cell spans %s, the abstract's SIZE is %.3f x %.3f" % (box, width, height))

present = set()
labels = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if top.bbox_per_layer(index).empty():
        continue
    present.add((info.layer, info.datatype))
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        labels.add(shape.text.string)
unknown = sorted(present - known)
if unknown:
    miss("layers outside the platform's layer table: %s" % ", ".join("%d/%d" % pair for pair in unknown))
absent = [name for name in required if layer_map[name] not in present]
if absent:
    miss("no shapes on " + ", ".join(absent))
unlabelled = sorted(pins - labels)
if unlabelled:
    miss("%d pins of the abstract have no label (%s)" % (len(unlabelled), ", ".join(unlabelled[:5])))

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
lost = [name for name in empty if not empty_allowed.fullmatch(name)]
if lost:
    miss("cells without layout: " + ", ".join(lost))

if misses:
    fail("%d misses" % len(misses))
print("gds: %s, top cell %s, %.3f x %.3f um as the abstract, %d layers of the platform's table, %d pin labels"
      % (os.path.basename(gds_file), design, box.width(), box.height(), len(present), len(labels)))
print("gds: empty by the kit: " + ", ".join(empty))
print("gds: PASS")
