import argparse
import re
import sys

import klayout.db as db

from picture_units import Placement, draw_macros, read_sizes, save_picture

parser = argparse.ArgumentParser(description="Draw the spare cells and wires that a metal-only ECO changed.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--nets", required=True, help="the changed nets, one a line")
parser.add_argument("--spares", help="spare choice report, to name the used spares by the cell they stand for")
parser.add_argument("--out", required=True)
parser.add_argument("--zoom-out", help="second picture, of the window given by --zoom")
parser.add_argument("--zoom", nargs=4, type=float, default=[160.0, 145.0, 215.0, 180.0], help="x0 y0 x1 y1 in um")
parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
arguments = parser.parse_args()

colors = {
    "M2": "#1f77b4",
    "M3": "#2ca02c",
    "M4": "#ff7f0e",
    "M5": "#d62728",
}
group_colors = ["#7b3294", "#008b8b", "#b8860b", "#1b9e77"]
repeater_color = "#e7298a"

# Spares that share a net shorter than this, as a half perimeter, are drawn as one group. The nets of a repeater
# are all longer, so it stands alone.
group_reach = 50.0

spare_name = re.compile(r"spare_(\d+)_(?:([a-z0-9]+)_(\d+)|(tielow|tiehigh))$")
register_master = re.compile(r"^(SDF|DFF)")
generator = db.TextGenerator.default_generator()


def fail(message):
    print(f"picture_eco: {message}", file=sys.stderr)
    sys.exit(1)


def diamond(centre, radius):
    x, y = centre.x, centre.y
    return db.DPolygon([db.DPoint(x - radius, y), db.DPoint(x, y + radius), db.DPoint(x + radius, y),
                        db.DPoint(x, y - radius)])


# LEF
# Wire widths come from the technology LEF and the output pins from the cell LEFs.
def read_widths(paths):
    widths = {}
    layer = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[1] in colors:
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH":
                widths[layer] = float(words[1])
                layer = None
    return widths


def read_outputs(paths):
    outputs = {}
    master = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.setdefault(master, set()).add(pin)
    return outputs


widths = read_widths(arguments.lef)
missing = [layer for layer in colors if layer not in widths]
if missing:
    fail(f"no width for {' '.join(missing)} in {' '.join(arguments.lef)}")
outputs = read_outputs(arguments.lef)
placement = Placement(arguments.def_file, read_sizes(arguments.lef))
die = placement.die
scale = placement.scale
cells = {name: (master, box) for name, master, box in placement.cells}


# CHANGED NETS
# Every routed piece is a wire, a patch (RECT) or a via, and a via is drawn as a dot where it stands.
def read_net(block):
    head, _, routing = block.partition("+ ROUTED")
    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0])]
    wires, patches, vias = [], [], []
    for piece in re.split(r"\bNEW\b", routing.split(" + ")[0]):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", piece)
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece[:rect.start()] if rect else piece):
            last = points[-1] if points else None
            points.append(db.DPoint(last.x if x == "*" else int(x) / scale, last.y if y == "*" else int(y) / scale))
        if rect:
            offsets = [int(value) / scale for value in rect.groups()]
            patches.append((layer, db.DBox(points[0].x + offsets[0], points[0].y + offsets[1],
                                           points[0].x + offsets[2], points[0].y + offsets[3])))
        elif len(points) > 1:
            wires += [(layer, start, end) for start, end in zip(points, points[1:])]
        elif words[-1] not in (")", ";"):
            vias.append(points[0])
    return pins, wires, patches, vias


wanted = [line.strip() for line in open(arguments.nets) if line.strip()]
nets = {}
for block in placement.nets.split("\n    - ")[1:]:
    name = block.split(None, 1)[0].replace("\\", "")
    if name in wanted:
        nets[name] = read_net(block)
missing = [name for name in wanted if name not in nets]
if missing:
    fail(f"{len(missing)} changed nets are not in {arguments.def_file}, first {missing[0]}")
unrouted = [name for name in wanted if not nets[name][1]]
if unrouted:
    fail(f"{len(unrouted)} changed nets have no wires, first {unrouted[0]}")
unknown = sorted({layer for name in wanted for layer, start, end in nets[name][1]} - set(colors))
if unknown:
    fail(f"changed nets have wires on {' '.join(unknown)}, which this picture does not draw")

lengths = {layer: 0.0 for layer in colors}
net_lengths = {}
for name in wanted:
    net_lengths[name] = 0.0
    for layer, start, end in nets[name][1]:
        lengths[layer] += start.distance(end)
        net_lengths[name] += start.distance(end)

# SPARES
# A used spare is one with a pin on a changed net other than the tie nets of the clusters.
spares = {}
for name, (master, box) in cells.items():
    match = spare_name.match(name)
    if match:
        spares[name] = (int(match.group(1)), match.group(2) or match.group(4), match.group(3))


def is_tie_net(name):
    return any(spares.get(inst, (0, ""))[1] in ("tielow", "tiehigh") for inst, pin in nets[name][0])


def centre_of(inst):
    return cells[inst][1].center()


def half_perimeter(name):
    box = db.DBox()
    for inst, pin in nets[name][0]:
        if inst in cells:
            box += centre_of(inst)
    return box.width() + box.height()


logic_nets = [name for name in wanted if not is_tie_net(name)]
used = sorted({inst for name in logic_nets for inst, pin in nets[name][0] if inst in spares})
if not used:
    fail("no spare cell has a pin on a changed net")

# The report names the cell that each spare stands for, and the chain that each spare flop joins.
roles = {}
chains = {}
if arguments.spares:
    for line in open(arguments.spares):
        words = line.split()
        if len(words) >= 4 and words[2] in spares:
            roles[words[2]] = words[0]
        match = re.match(r"scan: \S+ \((\S+)\) joins chain (\d+)", line)
        if match:
            chains[match.group(1)] = match.group(2)
    unknown = sorted(set(roles) ^ set(used))
    if unknown:
        fail(f"{len(unknown)} spares differ between {arguments.spares} and the changed nets, first {unknown[0]}")

# GROUPS
group_of = {inst: inst for inst in used}


def root(inst):
    while group_of[inst] != inst:
        inst = group_of[inst]
    return inst


for name in logic_nets:
    if half_perimeter(name) <= group_reach:
        members = [inst for inst, pin in nets[name][0] if inst in group_of]
        for inst in members[1:]:
            group_of[root(inst)] = root(members[0])
members_of = {}
for inst in used:
    members_of.setdefault(root(inst), []).append(inst)

# A group is named after the unit that holds most of the registers it reads or drives, scan pins aside.
groups = []
for members in sorted(members_of.values(), key=lambda members: centre_of(members[0]).x):
    own_nets = [name for name in logic_nets if any(inst in members for inst, pin in nets[name][0])]
    if len(members) == 1 and all(half_perimeter(name) > group_reach for name in own_nets):
        label = "repeater"
    else:
        units = {}
        for name in own_nets:
            for inst, pin in nets[name][0]:
                if inst in cells and inst not in spares and pin not in ("SI", "SE") \
                        and register_master.match(cells[inst][0]):
                    unit = re.match(r"(?:u_|g_)?([a-z]+)", inst).group(1)
                    units[unit] = units.get(unit, 0) + 1
        label = f"{max(units, key=units.get)} side" if units else "other"
    bounds = db.DBox()
    for inst in members:
        bounds += cells[inst][1]
    groups.append({"label": label, "members": members, "bounds": bounds,
                   "clusters": sorted({spares[inst][0] for inst in members})})
colour_index = 0
for group in groups:
    if group["label"] == "repeater":
        group["color"] = repeater_color
    else:
        group["color"] = group_colors[colour_index % len(group_colors)]
        colour_index += 1

# LINKS
# A link joins a used spare to an existing cell that drives it or that it drives. On the scan enable tree only
# the branch to the spare is new, so the other loads of a spare's driver are left out.
links = []
for name in logic_nets:
    pins = [(inst, pin) for inst, pin in nets[name][0] if inst in cells]
    drivers = [(inst, pin) for inst, pin in pins if pin in outputs.get(cells[inst][0], ())]
    if len(drivers) != 1:
        fail(f"{name} has {len(drivers)} drivers")
    driver, driver_pin = drivers[0]
    for inst, pin in pins:
        if inst != driver and (inst in spares) != (driver in spares):
            existing, existing_pin = (inst, pin) if driver in spares else (driver, driver_pin)
            links.append({"net": name, "from": driver, "to": inst, "pin": pin, "existing": existing,
                          "existing_pin": existing_pin, "spare": driver if driver in spares else inst})
linked = {link["existing"] for link in links}
scan_links = [link for link in links if link["pin"] in ("SI", "SE")]


# LABELS
# The overview names the links longer than link_reach that leave a spare or reach a scan enable, by the cells at
# their ends.
link_reach = 15.0


def link_name(link, end):
    inst = link[end]
    pin = link["pin"] if end == "to" else next(pin for inst, pin in nets[link["net"]][0] if inst == link["from"])
    return f"{roles.get(inst, re.sub(r'[$]_[A-Z0-9_]+$', '', inst))} {pin}"


# A label goes to the first free place around its object, further out each round, and gets a leader line when it
# stands off. Places already taken are kept in taken.
def place_label(top, layers, taken, inside, string, target, height, pixel, sides=None,
                spread=(1, 2, 4, 7, 11, 16, 22)):
    region = generator.text(string, top.layout().dbu, height)
    size = region.bbox().to_dtype(top.layout().dbu)
    gap = 0.5 * height
    for distance in spread:
        offset = distance * gap
        for dx, dy in sides or ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (1, -1), (-1, 1), (-1, -1)):
            x = {1: target.right + offset, 0: target.center().x - size.width() / 2,
                 -1: target.left - offset - size.width()}[dx]
            y = {1: target.top + offset, 0: target.center().y - size.height() / 2,
                 -1: target.bottom - offset - size.height()}[dy]
            box = db.DBox(x, y, x + size.width(), y + size.height())
            if box.inside(inside) and not any(box.overlaps(other.enlarged(gap / 2, gap / 2)) for other in taken):
                break
        else:
            continue
        break
    taken.append(box)
    region.move(round((box.left - size.left) / top.layout().dbu), round((box.bottom - size.bottom) / top.layout().dbu))
    top.shapes(layers["label"]).insert(region)
    top.shapes(layers["label back"]).insert(box.enlarged(gap / 3, gap / 3))
    if distance > spread[0]:
        end = db.DPoint(min(max(target.center().x, box.left), box.right), min(max(target.center().y, box.bottom),
                                                                               box.top))
        nearest = db.DPoint(min(max(end.x, target.left), target.right), min(max(end.y, target.bottom), target.top))
        top.shapes(layers["leader"]).insert(db.DPath([end, nearest], pixel))


# DRAWING
# Both pictures are drawn the same way, with a legend column east of the area. Wires are widened to be seen,
# since an M2 wire is a tenth of a pixel across the die.
legend_share = 0.19


def draw(window, width, out, zoomed, frame=None):
    area = db.DBox(window.left, window.bottom, window.left + window.width() / (1 - legend_share), window.top)
    pixel = area.width() / width
    text_height = 18 * pixel
    small_height = 13 * pixel
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    styles = []
    legend_styles = []
    layers = {}

    def style(key, fill, frame, pattern=0, frame_width=1, legend=False):
        layers[key] = layout.layer(len(layers) + 1, 0)
        styles.append((layers[key], fill, frame, pattern, frame_width))
        if legend:
            layers["legend " + key] = layout.layer(len(layers) + 1, 0)
            legend_styles.append((layers["legend " + key], fill, frame, pattern, frame_width))

    style("cell", "#f0f0f0", "#dcdcdc")
    style("macro", "#f6f6f6", "#b0b0b0", legend=True)
    style("macro label", "#c0c0c0", "#c0c0c0")
    style("cluster", "#ffffff", "#c0c0c0", 1)
    style("spare", "#c8c8c8", "#c8c8c8", legend=True)
    for number, group in enumerate(groups):
        style(f"halo {number}", group["color"], group["color"], 1, 2)
    for layer, color in colors.items():
        style(layer, color, color, legend=True)
    style("via", "#000000", "#000000")
    style("link", "#808080", "#808080", legend=True)
    style("existing", "#ffe680" if zoomed else "#000000", "#000000", legend=True)
    for number, group in enumerate(groups):
        style(f"group {number}", group["color"], "#000000" if zoomed else group["color"], legend=True)
    style("leader", "#606060", "#606060")
    style("label back", "#ffffff", "#ffffff")
    style("label", "#000000", "#000000")
    style("edge", "#000000", "#000000", 1, 2)
    style("frame", "#606060", "#606060", 1, 1)
    style("panel", "#ffffff", "#ffffff")
    styles += legend_styles
    style("legend label", "#000000", "#000000")

    def shape(key, item):
        top.shapes(layers[key]).insert(item)

    draw_macros(top, layers["macro"], layers["macro label"], placement.macros,
                height=0.6 if zoomed else 2 * text_height)
    shape("edge", db.DBox(*die))
    if zoomed:
        for name, (master, box) in cells.items():
            if box.overlaps(window) and name not in spares and name not in linked:
                shape("cell", box)

    # Spare clusters
    cluster_bounds = {}
    for name, (index, kind, number) in spares.items():
        box = cells[name][1]
        cluster_bounds[index] = cluster_bounds.get(index, db.DBox()) + box
        if name not in used:
            shape("spare", box)
    if not zoomed:
        for box in cluster_bounds.values():
            shape("cluster", box.enlarged(1.0, 1.0))

    # Wires
    for name in wanted:
        pins, wires, patches, vias = nets[name]
        for layer, start, end in wires:
            wide = max(widths[layer], (1.5 if zoomed else 2.5) * pixel)
            shape(layer, db.DPath([start, end], wide, wide / 2, wide / 2))
        for layer, box in patches:
            shape(layer, box)
        if zoomed:
            for point in vias:
                shape("via", db.DBox(point, point).enlarged(1.5 * pixel, 1.5 * pixel))

    # Links and cells
    for link in links:
        shape("link", db.DPath([centre_of(link["from"]), centre_of(link["to"])], pixel))
    for inst in linked:
        shape("existing", cells[inst][1] if zoomed else diamond(centre_of(inst), 3 * pixel))
    for number, group in enumerate(groups):
        for inst in group["members"]:
            shape(f"group {number}", cells[inst][1] if zoomed else cells[inst][1].enlarged(2 * pixel, 2 * pixel))
        if not zoomed:
            shape(f"halo {number}", group["bounds"].enlarged(12 * pixel, 12 * pixel))

    # Labels
    # Labels keep off the used spares, so these are taken first.
    taken = [cells[inst][1].enlarged(pixel, pixel) for inst in used]
    if zoomed:
        for inst in sorted(used, key=lambda inst: -centre_of(inst).y):
            index, kind, number = spares[inst]
            string = roles.get(inst, f"{kind} {number}")
            place_label(top, layers, taken, window, string, cells[inst][1], small_height, pixel)
        for link in sorted(links, key=lambda link: -centre_of(link["existing"]).y):
            inst = link["existing"]
            if not cells[inst][1].inside(window) or any(link["existing"] == other["existing"]
                                                         for other in links[:links.index(link)]):
                continue
            string = f"{re.sub(r'[$]_[A-Z0-9_]+$', '', inst)} {link['existing_pin']}"
            if link["pin"] == "SE":
                string += " scan enable"
            elif link["pin"] == "SI" and link["spare"] in chains:
                string += f" chain {chains[link['spare']]}"
            place_label(top, layers, taken, window, string, cells[inst][1], small_height, pixel)
    else:
        # The overview's labels also keep off the wires and the group frames.
        for name in wanted:
            taken += [db.DBox(start, end).enlarged(2 * pixel, 2 * pixel) for layer, start, end in nets[name][1]]
        taken += [group["bounds"].enlarged(13 * pixel, 13 * pixel) for group in groups]
        for group in groups:
            string = group["label"]
            if group["label"] == "repeater" and group["members"][0] in roles:
                string = roles[group["members"][0]]
            place_label(top, layers, taken, window, string, group["bounds"].enlarged(12 * pixel, 12 * pixel),
                        text_height, pixel)
        across = ((0, 1), (0, -1), (1, 1), (-1, 1), (1, -1), (-1, -1))
        along = ((1, 0), (-1, 0), (1, 1), (1, -1), (-1, 1), (-1, -1))
        for name in logic_nets:
            if half_perimeter(name) > group_reach and all(inst in spares for inst, pin in nets[name][0]):
                layer, start, end = max(nets[name][1], key=lambda wire: wire[1].distance(wire[2]))
                place_label(top, layers, taken, window, f"{name} {net_lengths[name]:.0f} um", db.DBox(start, end),
                            small_height, pixel, across if start.y == end.y else along)
        for inst in used:
            if spares[inst][1] == "flop":
                string = f"{roles.get(inst, 'flop')} chain {chains[inst]}" if inst in chains else f"{inst} scan"
                place_label(top, layers, taken, window, string, cells[inst][1], small_height, pixel)
        for link in links:
            start, end = centre_of(link["from"]), centre_of(link["to"])
            if start.distance(end) > link_reach and (link["from"] in spares or link["pin"] == "SE"):
                middle = db.DBox(start, end).center()
                place_label(top, layers, taken, window, f"{link_name(link, 'from')} to {link_name(link, 'to')}",
                            db.DBox(middle, middle), small_height, pixel)
        if frame:
            shape("frame", frame)
            place_label(top, layers, taken, window, "zoom", frame, small_height, pixel, ((0, -1), (1, -1), (-1, -1)))

    # Legend
    shape("panel", db.DBox(window.right + 2 * pixel, area.bottom, area.right, area.top))
    legend_x = window.right + 1.5 * text_height
    legend_y = area.top - 1.5 * text_height
    step = 1.7 * text_height

    def legend_text(string, height=text_height, indent=1.6 * text_height):
        region = generator.text(string, layout.dbu, height)
        region.move(round((legend_x + indent) / layout.dbu), round((legend_y - height / 2) / layout.dbu))
        shape("legend label", region)

    def swatch(key, item=None):
        half = text_height / 2
        shape("legend " + key, item or db.DBox(legend_x, legend_y - half, legend_x + 2 * half, legend_y + half))

    legend_text(f"{len(used)} spares used, {len(wanted)} nets changed", small_height, 0)
    legend_y -= 1.5 * step
    shown = set()
    for number, group in enumerate(groups):
        if group["label"] in shown:
            continue
        shown.add(group["label"])
        same = [other for other in groups if other["label"] == group["label"]]
        clusters = " ".join(str(index) for other in same for index in other["clusters"])
        swatch(f"group {number}")
        legend_text(f"{group['label']} ({sum(len(other['members']) for other in same)})")
        legend_y -= 0.8 * step
        legend_text(f"clusters {clusters}", small_height)
        legend_y -= step
    swatch("spare")
    legend_text("unused spares")
    legend_y -= step
    for layer in colors:
        swatch(layer)
        legend_text(f"{layer} ({lengths[layer]:.0f} um)")
        legend_y -= step
    swatch("link", db.DPath([db.DPoint(legend_x, legend_y), db.DPoint(legend_x + text_height, legend_y)], 3 * pixel))
    legend_text(f"link to old logic ({len(links)})")
    legend_y -= step
    swatch("existing", None if zoomed else diamond(db.DPoint(legend_x + text_height / 2, legend_y), text_height / 2))
    legend_text(f"old cell on a link ({len(linked)})")
    legend_y -= step
    swatch("macro")
    legend_text("SRAM")
    legend_y -= step
    chain_links = sum(link["pin"] == "SI" for link in scan_links)
    legend_text(f"scan links: {chain_links} chain, {len(scan_links) - chain_links} enable", small_height, 0)
    legend_y -= 0.8 * step
    legend_text("wires widened", small_height, 0)

    height = save_picture(layout, styles, area, width, out)
    print(f"{out}: {width} x {height} px, {area}")


zoom = db.DBox(*arguments.zoom) if arguments.zoom_out else None
draw(db.DBox(die[0] - 4.0, die[1] - 4.0, die[2] + 4.0, die[3] + 4.0), arguments.width, arguments.out, False, zoom)
if zoom:
    draw(zoom, arguments.width, arguments.zoom_out, True)
print(f"{len(used)} spares used in {len(groups)} groups ("
      + ", ".join(f"{group['label']} {len(group['members'])}" for group in groups) + f"), {len(wanted)} nets, "
      + ", ".join(f"{layer} {length:.0f} um" for layer, length in lengths.items()))
