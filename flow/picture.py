import argparse
import colorsys
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--mark", help="TSV whose column 'cell' names the cells to ring (a metal revision's used spares)")
args = parser.parse_args()

# MARKED CELLS
marked = []
if args.mark:
    lines = open(args.mark).read().splitlines()
    header = lines[0].split("\t") if lines else []
    if "cell" not in header:
        sys.exit("picture: no column 'cell' in the header of " + args.mark)
    column = header.index("cell")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[column]:
            sys.exit("picture: cannot parse line %d of %s" % (number, args.mark))
        marked.append(fields[column])
    if not marked:
        sys.exit("picture: no cell listed in " + args.mark)

# CELL SIZES
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
lefs = sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef/fakeregfile_64x64.lef")] + args.lef
sizes = {}
for path in lefs:
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

# PLACEMENT
# Each cell is drawn as its outline, coloured by the unit that its instance name starts with. Spare cells are
# black, and each spare cluster gets a black frame large enough to be seen at the picture's scale.
SPARE = "spare cells"
units = 1000.0
die = None
cells = []
names = []
text = open(args.def_file).read()
found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if found:
    units = float(found.group(1))
found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die = [int(value) / units for value in found.groups()]
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for entry in section.split(";"):
    match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    name = name.replace("\\", "")
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        group = "taps and fill"
    elif name.startswith("spare_"):
        group = SPARE
    elif "/" in name or "." in name:
        group = re.split(r"[./]", name)[0]
    else:
        group = "top level"
    cells.append((group, int(x) / units, int(y) / units, width, height))
    names.append(name)

if not cells:
    sys.exit("picture: no placed cells in " + args.def_file)
placed = {name: cell for name, cell in zip(names, cells)}
missing = [name for name in marked if name not in placed]
if missing:
    sys.exit("picture: %d marked cells are not placed in %s, e.g. %s" % (len(missing), args.def_file, missing[0]))

# DRAWING
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
groups = sorted({cell[0] for cell in cells} - {SPARE})
groups += [SPARE] if any(cell[0] == SPARE for cell in cells) else []
layers = {group: layout.layer(index + 1, 0) for index, group in enumerate(groups)}
outline = layout.layer(1000, 0)
top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))
for group, x, y, width, height in cells:
    top.shapes(layers[group]).insert(db.DBox(x, y, x + width, y + height))
clusters = {}
for (group, x, y, width, height), entry in zip(cells, names):
    if group == SPARE:
        clusters.setdefault(entry.split("_")[1], []).append((x + width / 2, y + height / 2))
markers = layout.layer(1001, 0)
reach = max(1.0, (die[2] - die[0]) / 300)
for points in clusters.values():
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    top.shapes(markers).insert(db.DBox(x - reach, y - reach, x + reach, y + reach))

# Each marked cell gets a ring wider than its cluster's frame, since the cell itself is a few pixels at most.
# The caption sits in a band below the die, its ring drawn at the caption's left.
rings = layout.layer(1002, 0)
radius = 1.5 * reach
view_box = db.DBox(die[0], die[1], die[2], die[3]).enlarged(1.0, 1.0)
for name in marked:
    group, x, y, width, height = placed[name]
    centre = db.DPoint(x + width / 2, y + height / 2)
    top.shapes(rings).insert(db.DPolygon.ellipse(db.DBox(centre, centre).enlarged(radius, radius), 32))
if marked:
    band = 7 * radius
    view_box = db.DBox(view_box.left, view_box.bottom - band, view_box.right, view_box.top)
    centre = db.DPoint(die[0] + 2 * radius, die[1] - band / 2)
    top.shapes(rings).insert(db.DPolygon.ellipse(db.DBox(centre, centre).enlarged(radius, radius), 32))
    caption = db.DText("spares used by the metal revision (%d cells)" % len(marked), centre.x + 2 * radius, centre.y)
    caption.valign = db.VAlign.VAlignCenter
    top.shapes(rings).insert(caption)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "4")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for number, group in enumerate(groups):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % (number + 1)
    properties.name = group
    red, green, blue = colorsys.hsv_to_rgb(number / max(len(groups), 1), 0.75, 0.85)
    color = (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)
    if group == SPARE:
        color = 0x000000
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "1001/0"
properties.name = "spare clusters"
properties.frame_color = 0x000000
properties.width = 2
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "1002/0"
properties.name = "spares used by the metal revision"
properties.frame_color = 0xff0000
properties.width = 3
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "1000/0"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(view_box)
height = int(args.width * view_box.height() / view_box.width())
view.save_image(args.out, args.width, height)
if not os.path.exists(args.out):
    sys.exit("picture: nothing written to " + args.out)
print("picture: %d cells in %d groups: %s; %d spare clusters; %d cells marked"
      % (len(cells), len(groups), ", ".join(groups), len(clusters), len(marked)))
