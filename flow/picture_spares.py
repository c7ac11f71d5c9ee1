import argparse
import re
import sys

import klayout.db as db

from picture_units import Placement, draw_macros, legend_row, read_sizes, save_picture, write

# SPARE KINDS
# Cluster k holds spare_k_KIND_i and the tie cells spare_k_tielow and spare_k_tiehigh.
kinds = [
    ("inv", "#1f77b4"),
    ("nand2", "#ff7f0e"),
    ("nor2", "#2ca02c"),
    ("aoi22", "#d62728"),
    ("oai22", "#9467bd"),
    ("xor2", "#8c564b"),
    ("buf", "#e377c2"),
    ("flop", "#17becf"),
    ("tielow", "#bcbd22"),
    ("tiehigh", "#000000"),
]
spare_name = re.compile(r"spare_(\d+)_(?:([a-z0-9]+)_\d+|(tielow|tiehigh))$")
register_master = re.compile(r"^(SDF|DFF)")

parser = argparse.ArgumentParser(description="Draw the spare cell clusters of a layout over its pale placement.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the cell sizes")
parser.add_argument("--reach", type=float, default=40.0, help="um, Manhattan, drawn around each cluster centre")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=2400, help="picture width in pixels")
arguments = parser.parse_args()


def fail(message):
    print(f"picture_spares: {message}", file=sys.stderr)
    sys.exit(1)


def diamond(x, y, radius):
    return db.DPolygon([db.DPoint(x - radius, y), db.DPoint(x, y + radius), db.DPoint(x + radius, y),
                        db.DPoint(x, y - radius)])


placement = Placement(arguments.def_file, read_sizes(arguments.lef))
die = placement.die

# SPARES
clusters = {}
counts = {kind: 0 for kind, color in kinds}
colors = dict(kinds)
registers = []
others = []
for name, master, box in placement.cells:
    if not name.startswith("spare_"):
        (registers if register_master.match(master) else others).append(box)
        continue
    match = spare_name.match(name)
    if not match:
        fail(f"{name} ({master}) follows no spare cell name")
    kind = match.group(2) or match.group(3)
    if kind not in colors:
        fail(f"{name} is of the kind {kind}, which has no colour here")
    counts[kind] += 1
    clusters.setdefault(int(match.group(1)), []).append((kind, box))

unplaced = [name for name in placement.unplaced if name.startswith("spare_")]
if unplaced:
    fail(f"{len(unplaced)} spare cells are not placed, first {unplaced[0]}")
if not clusters:
    fail(f"{arguments.def_file} holds no spare cells")

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
macro_layer = layout.layer(1, 0)
macro_label_layer = layout.layer(2, 0)
other_layer = layout.layer(3, 0)
register_layer = layout.layer(4, 0)
reach_layer = layout.layer(5, 0)
marker_layer = layout.layer(6, 0)
kind_layers = {kind: layout.layer(10 + number, 0) for number, (kind, color) in enumerate(kinds)}
label_layer = layout.layer(30, 0)
edge_layer = layout.layer(31, 0)

draw_macros(top, macro_layer, macro_label_layer, placement.macros)
for box in others:
    top.shapes(other_layer).insert(box)
for box in registers:
    top.shapes(register_layer).insert(box)
top.shapes(edge_layer).insert(db.DBox(*die))

# CLUSTERS
# A cluster is a few um across, so it also gets a white square with a dark frame under its cells and its number
# beside it. The reach is clipped to the die, because the legend stands just east of it.
die_region = db.Region(db.DBox(*die).to_itype(layout.dbu))
reach = arguments.reach
bounds_of = {}
for index, cells in sorted(clusters.items()):
    bounds = db.DBox()
    for kind, box in cells:
        bounds += box
        top.shapes(kind_layers[kind]).insert(box)
    bounds_of[index] = bounds
    centre = bounds.center()
    half = max(bounds.width(), bounds.height()) / 2 + 1.5
    top.shapes(marker_layer).insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    write(top, label_layer, str(index), centre.x + half + 0.8, centre.y + half - 1.0, 4.5, centred=False)
    top.shapes(reach_layer).insert(db.Region(diamond(centre.x, centre.y, reach).to_itype(layout.dbu)) & die_region)

# LEGEND
text_height = 6.0
step = 10.0
legend_x = die[2] + 12.0
legend_y = die[3] - 4.0
write(top, label_layer, f"{len(clusters)} spare clusters", legend_x, legend_y - text_height / 2, text_height,
      centred=False)
legend_y -= 1.5 * step
for kind, color in kinds:
    legend_row(top, kind_layers[kind], label_layer, legend_x, legend_y, f"{kind} ({counts[kind]})", text_height)
    legend_y -= step
legend_row(top, marker_layer, label_layer, legend_x, legend_y, "cluster and number", text_height)
legend_y -= step
top.shapes(reach_layer).insert(diamond(legend_x + text_height / 2, legend_y, text_height / 2))
write(top, label_layer, f"reach {reach:g} um", legend_x + 1.6 * text_height, legend_y - text_height / 2, text_height,
      centred=False)
legend_y -= step
legend_row(top, register_layer, label_layer, legend_x, legend_y, f"registers ({len(registers)})", text_height)
legend_y -= step
legend_row(top, other_layer, label_layer, legend_x, legend_y, f"other cells ({len(others)})", text_height)
legend_y -= step
legend_row(top, macro_layer, label_layer, legend_x, legend_y, f"SRAM ({len(placement.macros)})", text_height)
legend_y -= 1.5 * step

# The compact cluster nearest the die centre is repeated large below the legend with the cells between its own, so
# that its kinds can be told apart. A cluster that legalization spread around a macro would show as a thin strip.
# Each cell there is drawn a little smaller than it is, to keep neighbours apart.
inset_width = 80.0
inset_spread = 12.0  # um, widest and tallest cluster that the inset shows
die_centre = db.DBox(*die).center()
compact = [index for index in clusters if max(bounds_of[index].width(), bounds_of[index].height()) <= inset_spread]
index = min(compact or clusters, key=lambda index: bounds_of[index].center().distance(die_centre))
bounds = bounds_of[index]
magnification = min(inset_width / bounds.width(), (legend_y - step - die[1] - 2.0) / bounds.height())
write(top, label_layer, f"cluster {index} at {magnification:.0f}x", legend_x, legend_y - text_height / 2,
      text_height, centred=False)
legend_y -= step
inset = db.DCplxTrans(legend_x, legend_y) * db.DCplxTrans(magnification, 0, False, 0, 0)
inset = inset * db.DCplxTrans(-bounds.left, -bounds.top)
top.shapes(edge_layer).insert(inset * bounds.enlarged(0.3, 0.3))
for layer, boxes in ((other_layer, others), (register_layer, registers)):
    for box in boxes:
        if box.inside(bounds):
            top.shapes(layer).insert((inset * box).enlarged(-0.3, -0.3))
for kind, box in clusters[index]:
    top.shapes(kind_layers[kind]).insert((inset * box).enlarged(-0.3, -0.3))

# DRAWING
styles = [
    (other_layer, "#e6e6e6", "#e6e6e6", 0, 1),
    (register_layer, "#c4c4c4", "#c4c4c4", 0, 1),
    (macro_layer, "#f6f6f6", "#a0a0a0", 0, 1),
    (macro_label_layer, "#a0a0a0", "#a0a0a0", 0, 1),
    (reach_layer, "#9dbfe6", "#9dbfe6", 1, 1),
    (marker_layer, "#ffffff", "#202020", 0, 3),
]
styles += [(kind_layers[kind], color, color, 0, 1) for kind, color in kinds]
styles += [(edge_layer, "#000000", "#000000", 1, 2), (label_layer, "#000000", "#000000", 0, 1)]
area = db.DBox(die[0] - 4.0, die[1] - 4.0, legend_x + inset_width + 6.0, die[3] + 4.0)
height = save_picture(layout, styles, area, arguments.width, arguments.out)
print(f"{arguments.out}: {arguments.width} x {height} px, {len(clusters)} clusters, "
      + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
