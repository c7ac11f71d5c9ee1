import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the placed cells of a layout coloured by unit, over the macros.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the cell sizes")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
arguments = parser.parse_args()

# UNITS
# The first pattern that matches an instance name decides its unit. Synthesis keeps the hierarchical names of the
# flops only, so most gates and the repair buffers fall under other logic.
units = [
    ("bank 0", "#4e79a7", r"g_bank\[0\]\."),
    ("bank 1", "#76b7b2", r"g_bank\[1\]\."),
    ("bank 2", "#59a14f", r"g_bank\[2\]\."),
    ("bank 3", "#b07aa1", r"g_bank\[3\]\."),
    ("ingress", "#f28e2b", r"u_ingress\."),
    ("lookup", "#e15759", r"u_lookup\."),
    ("drain", "#edc948", r"u_drain\."),
    ("epoch", "#ff9da7", r"u_epoch\."),
    ("registers, APB", "#9c755f", r"u_(regs|apb)\."),
    ("clock trunk", "#000000", r"clock_(feed|trunk|slices?|port)"),
    ("clock tree", "#555555", r"clkbuf_|.*_clock_buffer_"),
    ("other logic", "#d4d0cc", r""),
]
skipped_masters = re.compile(r"FILLER|DECAP|TAPCELL")

# Port groups are drawn along the die edge in the colour of the unit that serves them.
pin_units = [(r"wr_", "ingress"), (r"lk_", "lookup"), (r"dr_", "drain"), (r"ack_", "epoch"), (r"apb_", "registers, APB")]

# CELL SIZES
sizes = {}
for path in arguments.lef:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

# DEF
text = open(arguments.def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
pins = text[text.index("\nPINS "):text.index("END PINS")]
nets = text[text.index("\nNETS "):text.index("END NETS")]
del text

placement = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
cells = []
macros = []
for name, master, x, y, orient in placement.findall(components):
    if skipped_masters.search(master):
        continue
    name = name.replace("\\", "")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
    if master.startswith("fakeram"):
        macros.append((name, box))
    else:
        cells.append((name, box))

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layer_of = {}
for number, (label, color, pattern) in enumerate(units):
    layer_of[label] = layout.layer(number + 1, 0)
macro_layer = layout.layer(100, 0)
label_layer = layout.layer(101, 0)
edge_layer = layout.layer(102, 0)

matchers = [(label, re.compile(pattern)) for label, color, pattern in units]
counts = {label: 0 for label, color, pattern in units}
centres = {}
for name, box in cells:
    label = next(label for label, matcher in matchers if matcher.match(name))
    counts[label] += 1
    centres[name] = box.center()
    top.shapes(layer_of[label]).insert(box)

# The trunk buffers would be a pixel each, so they are drawn as squares joined by their nets.
trunk = dict(matchers)["clock trunk"]
for name, centre in centres.items():
    if trunk.match(name):
        top.shapes(layer_of["clock trunk"]).insert(db.DBox(centre.x - 1.6, centre.y - 1.6, centre.x + 1.6, centre.y + 1.6))

pin_places = {}
for block in pins.split("\n    - ")[1:]:
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    if place:
        pin_places[block.split()[0].replace("\\", "")] = db.DPoint(int(place.group(1)) / scale, int(place.group(2)) / scale)

connection = re.compile(r"\( (\S+) (\S+) \)")
for block in nets.split("\n    - ")[1:]:
    if "clock_" not in block.split("+", 1)[0]:
        continue
    ends = [(inst.replace("\\", ""), pin) for inst, pin in connection.findall(block.split("+", 1)[0])]
    points = []
    for inst, pin in ends:
        if inst == "PIN" and pin in pin_places:
            points.append(pin_places[pin])
        elif trunk.match(inst):
            points.append(centres[inst])
    for point in points[1:]:
        top.shapes(layer_of["clock trunk"]).insert(db.DPath([points[0], point], 0.8))

# PINS
# A tick 3 um deep just outside the die for every signal pin, so that the port groups read as bands.
for name, point in pin_places.items():
    label = next((unit for prefix, unit in pin_units if name.startswith(prefix)), "other logic")
    if point.y > die[3] - 1.0:
        tick = db.DBox(point.x - 0.12, die[3], point.x + 0.12, die[3] + 3.0)
    elif point.x < die[0] + 1.0:
        tick = db.DBox(die[0] - 3.0, point.y - 0.12, die[0], point.y + 0.12)
    else:
        continue
    top.shapes(layer_of[label]).insert(tick)

# MACROS
generator = db.TextGenerator.default_generator()


def write(string, x, y, height, rotate=False):
    region = generator.text(string, layout.dbu, height)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    region.move(round(x / layout.dbu) - box.center().x, round(y / layout.dbu) - box.center().y)
    top.shapes(label_layer).insert(region)


for name, box in macros:
    top.shapes(macro_layer).insert(box)
    role = re.search(r"u_(data\d|mask|tag)\.", name).group(1)
    bank = re.search(r"g_bank\[(\d)\]", name).group(1)
    if role == "tag":
        write(f"{bank} tag", box.center().x, box.center().y, 5.0)
    else:
        write(f"{bank} {role.replace('data', 'data ')}", box.center().x, box.center().y, 5.0, rotate=True)

top.shapes(edge_layer).insert(db.DBox(*die))

# LEGEND
legend_x = die[2] + 10.0
legend_y = die[3] - 6.0
for label, color, pattern in units:
    top.shapes(layer_of[label]).insert(db.DBox(legend_x, legend_y - 2.5, legend_x + 5.0, legend_y + 2.5))
    region = generator.text(f"{label} ({counts[label]})", layout.dbu, 5.0)
    region.move(round((legend_x + 8.0) / layout.dbu), round((legend_y - 2.5) / layout.dbu))
    top.shapes(label_layer).insert(region)
    legend_y -= 9.0
top.shapes(macro_layer).insert(db.DBox(legend_x, legend_y - 2.5, legend_x + 5.0, legend_y + 2.5))
region = generator.text(f"SRAM ({len(macros)})", layout.dbu, 5.0)
region.move(round((legend_x + 8.0) / layout.dbu), round((legend_y - 2.5) / layout.dbu))
top.shapes(label_layer).insert(region)
legend_y -= 9.0
region = generator.text("edge bands: pins by unit", layout.dbu, 4.0)
region.move(round(legend_x / layout.dbu), round((legend_y - 2.0) / layout.dbu))
top.shapes(label_layer).insert(region)

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, pattern=0, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Later layers are drawn over earlier ones.
show(macro_layer, "#eeeeee", "#333333", width=2)
for label, color, pattern in reversed(units):
    show(layer_of[label], color, color)
show(edge_layer, "#000000", "#000000", pattern=1)
show(label_layer, "#000000", "#000000")

area = db.DBox(die[0] - 6.0, die[1] - 4.0, legend_x + 70.0, die[3] + 6.0)
height = round(arguments.width * area.height() / area.width())
view.save_image_with_options(arguments.out, arguments.width, height, 0, 2, 0, area, False)
print(f"{arguments.out}: {arguments.width} x {height} px, "
      + ", ".join(f"{label} {count}" for label, count in counts.items()))
