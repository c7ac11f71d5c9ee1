import argparse
import csv
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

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
    ("clock trunk", "#000000", r"clock_(feed|trunk|slices?|branch|port)"),
    ("clock tree", "#555555", r"clkbuf_|.*_clock_buffer_"),
    ("other logic", "#d4d0cc", r""),
]
skipped_masters = re.compile(r"FILLER|DECAP|TAPCELL")

# Port groups are drawn along the die edge in the colour of the unit that serves them.
pin_units = [(r"wr_", "ingress"), (r"lk_", "lookup"), (r"dr_", "drain"), (r"ack_", "epoch"), (r"apb_", "registers, APB")]

# The slice outlines are drawn over the cells, in a colour that no unit uses.
slice_color = "#e6007e"

generator = db.TextGenerator.default_generator()


# CELL SIZES
def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


# BANK SLICES
def read_slices(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    return sorted((int(row["bank"]), db.DBox(float(row["west"]), float(row["south"]), float(row["east"]),
                                             float(row["north"]))) for row in rows)


# DEF
# Cells and macros come back as (name, master, box) in um. The pin and net sections are kept as text.
class Placement:
    def __init__(self, def_file, sizes):
        text = open(def_file).read()
        self.scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = [int(value) / self.scale
                    for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
        self.pins = text[text.index("\nPINS "):text.index("END PINS")]
        self.nets = text[text.index("\nNETS "):text.index("END NETS")]
        del text

        placement = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                               re.M)
        self.cells = []
        self.macros = []
        placed = set()
        for name, master, x, y, orient in placement.findall(components):
            name = name.replace("\\", "")
            placed.add(name)
            if skipped_masters.search(master):
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(x) / self.scale, int(y) / self.scale
            box = db.DBox(left, bottom, left + width, bottom + height)
            if master.startswith("fakeram"):
                self.macros.append((name, master, box))
            else:
                self.cells.append((name, master, box))
        names = {name.replace("\\", "") for name in re.findall(r"^\s*- (\S+) ", components, re.M)}
        self.unplaced = sorted(names - placed)


# DRAWING
def write(top, layer, string, x, y, height, rotate=False, centred=True):
    dbu = top.layout().dbu
    region = generator.text(string, dbu, height)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    if centred:
        box = region.bbox()
        region.move(round(x / dbu) - box.center().x, round(y / dbu) - box.center().y)
    else:
        region.move(round(x / dbu), round(y / dbu))
    top.shapes(layer).insert(region)


def draw_macros(top, macro_layer, label_layer, macros, height=5.0):
    for name, master, box in macros:
        top.shapes(macro_layer).insert(box)
        role = re.search(r"u_(data\d|mask|tag)\.", name).group(1)
        bank = re.search(r"g_bank\[(\d)\]", name).group(1)
        if role == "tag":
            write(top, label_layer, f"{bank} tag", box.center().x, box.center().y, height)
        else:
            write(top, label_layer, f"{bank} {role.replace('data', 'data ')}", box.center().x, box.center().y, height,
                  rotate=True)


def legend_row(top, swatch_layer, label_layer, x, y, string, height=5.0):
    top.shapes(swatch_layer).insert(db.DBox(x, y - height / 2, x + height, y + height / 2))
    write(top, label_layer, string, x + 1.6 * height, y - height / 2, height, centred=False)


# Each entry of styles is (layer, fill, frame, dither pattern, frame width), and later entries are drawn over
# earlier ones.
def save_picture(layout, styles, area, width, out):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, fill, frame, pattern, frame_width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)
    height = round(width * area.height() / area.width())
    view.save_image_with_options(out, width, height, 0, 2, 0, area, False)
    return height


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a layout coloured by unit, over the macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the cell sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--slices", default=Path(__file__).with_name("slices.csv"),
                        help="bank slices, one line per bank: bank, west, south, east, north in um")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    arguments = parser.parse_args()

    placement = Placement(arguments.def_file, read_sizes(arguments.lef))
    slices = read_slices(arguments.slices)
    die = placement.die
    scale = placement.scale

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
    slice_layer = layout.layer(103, 0)
    slice_label_layer = layout.layer(104, 0)

    matchers = [(label, re.compile(pattern)) for label, color, pattern in units]
    counts = {label: 0 for label, color, pattern in units}
    centres = {}
    for name, master, box in placement.cells:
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
    for block in placement.pins.split("\n    - ")[1:]:
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if place:
            pin_places[block.split()[0].replace("\\", "")] = db.DPoint(int(place.group(1)) / scale, int(place.group(2)) / scale)

    connection = re.compile(r"\( (\S+) (\S+) \)")
    for block in placement.nets.split("\n    - ")[1:]:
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
    draw_macros(top, macro_layer, label_layer, placement.macros)
    top.shapes(edge_layer).insert(db.DBox(*die))

    # SLICES
    # The labels go under the south edge, where no pins are drawn, so that they hide no cells.
    for bank, box in slices:
        top.shapes(slice_layer).insert(box)
        write(top, slice_label_layer, f"slice {bank}", box.center().x, die[1] - 5.5, 5.0)

    # LEGEND
    legend_x = die[2] + 10.0
    legend_y = die[3] - 6.0
    for label, color, pattern in units:
        legend_row(top, layer_of[label], label_layer, legend_x, legend_y, f"{label} ({counts[label]})")
        legend_y -= 9.0
    legend_row(top, macro_layer, label_layer, legend_x, legend_y, f"SRAM ({len(placement.macros)})")
    legend_y -= 9.0
    legend_row(top, slice_layer, label_layer, legend_x, legend_y, f"bank slice ({len(slices)})")
    legend_y -= 9.0
    write(top, label_layer, "edge bands: pins by unit", legend_x, legend_y - 2.0, 4.0, centred=False)

    # DRAWING
    styles = [(macro_layer, "#eeeeee", "#333333", 0, 2)]
    styles += [(layer_of[label], color, color, 0, 1) for label, color, pattern in reversed(units)]
    styles += [(edge_layer, "#000000", "#000000", 1, 1), (slice_layer, slice_color, slice_color, 1, 3)]
    styles += [(label_layer, "#000000", "#000000", 0, 1), (slice_label_layer, slice_color, slice_color, 0, 1)]
    area = db.DBox(die[0] - 6.0, die[1] - 11.0, legend_x + 70.0, die[3] + 6.0)
    height = save_picture(layout, styles, area, arguments.width, arguments.out)
    print(f"{arguments.out}: {arguments.width} x {height} px, "
          + ", ".join(f"{label} {count}" for label, count in counts.items()))


if __name__ == "__main__":
    main()
