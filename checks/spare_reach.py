#!/usr/bin/env python3
import argparse
import math
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

# SPARE CONVENTION
# Kind, master and tie level of every spare cell, and the tie cells with their outputs. Cluster k holds spare_k_KIND_i,
# spare_k_tielow and spare_k_tiehigh, which drive the nets spare_k_low and spare_k_high. The counts of a cluster are
# the flow's own (spare_cells in flow/settings.tcl) and are not checked here.
KINDS = {
    "inv": ("INVx2_ASAP7_75t_L", "low"),
    "nand2": ("NAND2x1_ASAP7_75t_L", "low"),
    "nor2": ("NOR2x1_ASAP7_75t_L", "high"),
    "aoi22": ("AOI22x1_ASAP7_75t_L", "low"),
    "oai22": ("OAI22x1_ASAP7_75t_L", "high"),
    "xor2": ("XOR2x1_ASAP7_75t_L", "low"),
    "buf": ("BUFx4_ASAP7_75t_L", "low"),
    "flop": ("SDFHx1_ASAP7_75t_L", "low"),
}
TIES = {"low": ("TIELOx1_ASAP7_75t_L", "L"), "high": ("TIEHIx1_ASAP7_75t_L", "H")}
PREFIX = "spare_"
SPARE_CELL = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE_CELL = re.compile(r"^spare_(\d+)_tie(low|high)$")
TIE_NET = re.compile(r"^spare_(\d+)_(low|high)$")
REGISTER_MASTER = re.compile(r"^(SDF|DFF)")
REACH_UM = 40.0
SHOWN = 10

# DEF sections that are read past up to their END line, and statements of one line or more up to their ';'
SKIPPED = {"VIAS", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
           "SPECIALNETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS", "STYLES"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW",
              "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ROTATED = {"E", "W", "FE", "FW"}


class ReadError(Exception):
    pass


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = name = pin = None
        with open(path, errors="replace") as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    name = words[1]
                    macro = masters[name] = {"size": None, "inputs": set(), "outputs": set(), "clocks": set()}
                    pin = None
                elif macro is None:
                    continue
                elif key == "SIZE" and pin is None and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN" and len(words) > 1:
                    pin = [words[1], "", "SIGNAL"]
                elif key == "DIRECTION" and pin and len(words) > 1:
                    pin[1] = words[1]
                elif key == "USE" and pin and len(words) > 1:
                    pin[2] = words[1]
                elif key == "END" and len(words) > 1:
                    if pin and words[1] == pin[0]:
                        if pin[2] == "CLOCK":
                            macro["clocks"].add(pin[0])
                        if pin[2] not in ("POWER", "GROUND"):
                            if pin[1] == "INPUT":
                                macro["inputs"].add(pin[0])
                            elif pin[1].startswith("OUTPUT"):
                                macro["outputs"].add(pin[0])
                            elif pin[1] == "INOUT":
                                macro["inputs"].add(pin[0])
                                macro["outputs"].add(pin[0])
                        pin = None
                    elif words[1] == name:
                        macro = name = pin = None
    return masters


# DEF
# Only the units, the components, the directions of the pins and the connections of NETS are kept. Routing and properties after the first '+'
# of a net are passed over up to the net's ';' without being split, which keeps a routed DEF within seconds.
COUNTED = {"COMPONENTS", "NETS"}


def read_def(path, keep_net):
    design = {"scale": None, "components": {}, "nets": {}, "counts": {}, "ended": False, "ports": {}}
    section = None
    pending = None
    port = None
    number = 0
    with open(path, errors="surrogateescape") as lines:
        for line in lines:
            number += 1
            if pending is not None and pending["routing"]:
                if ";" in line:
                    pending = None
                continue
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            where = f"{path} line {number}"

            if section in SKIPPED:
                if stripped.startswith("END ") and stripped.split()[1] == section:
                    section = None
                continue

            if section == "PINS":
                words = stripped.split()
                if words[:2] == ["END", "PINS"]:
                    section = None
                    continue
                if words[0] == "-" and len(words) > 1:
                    port = words[1]
                for index, word in enumerate(words[:-1]):
                    if word == "DIRECTION" and port is not None:
                        design["ports"][port] = words[index + 1]
                continue

            if section == "statement":
                if stripped.endswith(";"):
                    section = None
                continue

            if section is None:
                words = stripped.split()
                key = words[0]
                if words == ["END", "DESIGN"]:
                    design["ended"] = True
                    break
                if key in COUNTED:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise ReadError(f"{where}: cannot read the {key} header: {stripped}")
                    if key in design["counts"]:
                        raise ReadError(f"{where}: a second {key} section")
                    design["counts"][key] = [int(words[1]), 0]
                    section = key
                elif key in SKIPPED or key == "PINS":
                    section = key
                elif key in STATEMENTS:
                    if key == "UNITS":
                        if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                            raise ReadError(f"{where}: cannot read the units: {stripped}")
                        design["scale"] = int(words[3])
                    if not stripped.endswith(";"):
                        section = "statement"
                else:
                    raise ReadError(f"{where}: unknown DEF statement: {stripped[:80]}")
                continue

            words = stripped.split()
            if words[0] == "END":
                if words[1:] != [section] or pending is not None:
                    raise ReadError(f"{where}: {stripped} inside an unfinished {section} entry")
                expected, found = design["counts"][section]
                if expected != found:
                    raise ReadError(f"{where}: {section} announces {expected} entries and holds {found}")
                section = None
                continue
            if words[0] == "-":
                if pending is not None:
                    raise ReadError(f"{where}: new {section} entry before the ';' of {pending['name']}")
                if len(words) < 2:
                    raise ReadError(f"{where}: {section} entry without a name")
                design["counts"][section][1] += 1
                pending = {"name": words[1], "tokens": [], "inside": False, "routing": False, "line": number}
                words = words[2:]
            elif pending is None:
                raise ReadError(f"{where}: cannot read {section} line: {stripped[:80]}")

            if section == "COMPONENTS":
                pending["tokens"].extend(words)
                if words and words[-1] == ";":
                    add_component(design["components"], pending, path)
                    pending = None
                continue

            # The connections of a net stand ahead of its first '+' outside parentheses.
            tokens = pending["tokens"]
            for index, word in enumerate(words):
                if word == "(":
                    pending["inside"] = True
                elif word == ")":
                    pending["inside"] = False
                elif not pending["inside"] and word in ("+", ";"):
                    add_net(design["nets"], pending, path, keep_net)
                    if ";" in words[index:]:
                        pending = None
                    else:
                        pending["routing"] = True
                    break
                tokens.append(word)

    if pending is not None:
        raise ReadError(f"{path}: the {section} entry {pending['name']} of line {pending['line']} has no ';'")
    if section is not None:
        raise ReadError(f"{path}: the {section} section has no END")
    if not design["ended"]:
        raise ReadError(f"{path}: no END DESIGN, so the file is cut short")
    if design["scale"] is None:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    for key in COUNTED:
        if key not in design["counts"]:
            raise ReadError(f"{path}: no {key} section")
    return design


def add_component(components, pending, path):
    name, words, line = pending["name"], pending["tokens"], pending["line"]
    if len(words) < 2 or words[0] in ("+", ";"):
        raise ReadError(f"{path} line {line}: component {name} has no master")
    place = None
    for index, word in enumerate(words):
        if word in PLACEMENTS and index > 0 and words[index - 1] == "+":
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            except (IndexError, ValueError):
                raise ReadError(f"{path} line {line}: cannot read the place of {name}") from None
            break
    if name in components:
        raise ReadError(f"{path} line {line}: component {name} stands twice")
    components[name] = (words[0], place)


def add_net(nets, pending, path, keep_net):
    name, tokens, line = pending["name"], pending["tokens"], pending["line"]
    pins = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            raise ReadError(f"{path} line {line}: cannot read the connections of net {name} at {tokens[index]}")
        try:
            close = tokens.index(")", index)
        except ValueError:
            raise ReadError(f"{path} line {line}: unclosed connection in net {name}") from None
        group = tokens[index + 1:close]
        if len(group) != 2 and group[2:] != ["+", "SYNTHESIZED"]:
            raise ReadError(f"{path} line {line}: cannot read connection ( {' '.join(group)} ) of net {name}")
        pins.append((group[0], group[1]))
        index = close + 1
    if keep_net(name, pins):
        nets.setdefault(name, []).extend(pins)


# NEAREST SPARE
# Spares are filed in square buckets. Rings of buckets are searched outward from the register's own bucket until
# nothing farther out can be nearer than the best found so far.
class Grid:
    def __init__(self, points, size):
        self.size = size
        self.buckets = defaultdict(list)
        for point in points:
            self.buckets[(int(point[0] // size), int(point[1] // size))].append(point)
        columns = [key[0] for key in self.buckets]
        rows = [key[1] for key in self.buckets]
        self.bounds = (min(columns), max(columns), min(rows), max(rows))

    def nearest(self, x, y):
        size = self.size
        column, row = int(x // size), int(y // size)
        low_column, high_column, low_row, high_row = self.bounds
        last = max(abs(column - low_column), abs(column - high_column), abs(row - low_row), abs(row - high_row))
        best = math.inf
        found = None
        buckets = self.buckets
        for ring in range(last + 1):
            if ring == 0:
                keys = [(column, row)]
            else:
                keys = [(i, row - ring) for i in range(column - ring, column + ring + 1)]
                keys += [(i, row + ring) for i in range(column - ring, column + ring + 1)]
                keys += [(column - ring, j) for j in range(row - ring + 1, row + ring)]
                keys += [(column + ring, j) for j in range(row - ring + 1, row + ring)]
            for key in keys:
                for point in buckets.get(key, ()):
                    distance = abs(point[0] - x) + abs(point[1] - y)
                    if distance < best:
                        best = distance
                        found = point
            if best <= ring * size:
                break
        return best, found


def percentile(ordered, share):
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


class Report:
    def __init__(self):
        self.failures = defaultdict(list)

    def fail(self, group, message):
        self.failures[group].append(message)

    def print_failures(self):
        for group, messages in self.failures.items():
            for message in messages[:SHOWN]:
                print(f"FAIL: {message}")
            if len(messages) > SHOWN:
                print(f"FAIL: {len(messages) - SHOWN} more {group} failures")

    def summary(self):
        total = sum(len(messages) for messages in self.failures.values())
        groups = ", ".join(f"{group} {len(messages)}" for group, messages in self.failures.items())
        return f"{total} failure{'s' if total > 1 else ''}: {groups}"


def centre(master, place, scale):
    width, height = master["size"]
    if place[2] in ROTATED:
        width, height = height, width
    return place[0] / scale + width / 2, place[1] / scale + height / 2


def main():
    parser = argparse.ArgumentParser(description="Reach and ties of the spare cells in a placed or routed DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells (sizes and pin directions)")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="um, Manhattan, between cell centres")
    parser.add_argument("--flop-clock", choices=("tie", "clock"), default="tie",
                        help="where a spare flop's clock pin goes: its cluster's tie net like every other input, "
                             "or a net that also clocks registers")
    parser.add_argument("--eco", action="store_true",
                        help="the layout is an ECO that used spares: used spares need driven inputs, and registers "
                             "beyond the reach of an unused spare are listed, not failed")
    parser.add_argument("--beyond", metavar="FILE", help="write every register beyond the reach of an unused spare")
    args = parser.parse_args()
    start = time.monotonic()
    report = Report()

    for path in [args.def_file] + args.lef:
        if not Path(path).is_file():
            print(f"FAIL: no file {path}")
            print("spare reach: FAIL (missing input)")
            return 1
    try:
        masters = read_lefs(args.lef)
    except (ValueError, IndexError) as error:
        print(f"FAIL: cannot read the LEFs: {error}")
        print("spare reach: FAIL (the LEFs could not be read)")
        return 1
    needed = {master for master, _ in KINDS.values()} | {master for master, _ in TIES.values()}
    missing = sorted(needed - set(masters))
    if missing:
        print(f"FAIL: the LEFs hold no {', '.join(missing)}")
        print("spare reach: FAIL (spare masters missing from the LEFs)")
        return 1

    # Only the tie nets and the nets that touch a spare are kept.
    def keep_net(name, pins):
        return name.startswith(PREFIX) or any(instance.startswith(PREFIX) for instance, _ in pins)

    try:
        design = read_def(args.def_file, keep_net)
    except (ReadError, UnicodeError) as error:
        print(f"FAIL: {error}")
        print("spare reach: FAIL (the DEF could not be read)")
        return 1
    scale = design["scale"]
    components = design["components"]
    read_seconds = time.monotonic() - start
    print(f"spare reach: {args.def_file}, {len(components)} components and {design['counts']['NETS'][0]} nets "
          f"read in {read_seconds:.1f} s")

    # SPARES AND REGISTERS
    clusters = defaultdict(lambda: {"cells": [], "ties": {}})
    spares = defaultdict(list)
    ties = defaultdict(list)
    registers = []
    unplaced = defaultdict(list)
    for name, (master_name, place) in components.items():
        if name.startswith(PREFIX):
            cell = SPARE_CELL.match(name)
            tie = TIE_CELL.match(name)
            if cell:
                cluster, kind = int(cell.group(1)), cell.group(2)
                if kind not in KINDS:
                    report.fail("names", f"{name} ({master_name}) is of no spare kind")
                    continue
                if master_name != KINDS[kind][0]:
                    report.fail("masters", f"{name} is {master_name}, not the {kind} master {KINDS[kind][0]}")
                clusters[cluster]["cells"].append((name, kind))
                spares[kind].append(name)
            elif tie:
                cluster, level = int(tie.group(1)), tie.group(2)
                if master_name != TIES[level][0]:
                    report.fail("masters", f"{name} is {master_name}, not {TIES[level][0]}")
                clusters[cluster]["ties"][level] = name
                ties[level].append(name)
            else:
                report.fail("names", f"{name} ({master_name}) follows no spare name")
                continue
            if place is None:
                unplaced["spare"].append(name)
        elif REGISTER_MASTER.match(master_name):
            if master_name not in masters or masters[master_name]["size"] is None:
                report.fail("masters", f"register {name} is {master_name}, which the LEFs do not size")
            elif place is None:
                unplaced["register"].append(name)
            else:
                registers.append((name, *centre(masters[master_name], place, scale)))
    for what, names in unplaced.items():
        report.fail("placement", f"{len(names)} {what} cells not placed, first {names[0]}")

    if not spares and not ties:
        report.fail("missing", "the DEF holds no spare cells")
    for kind in KINDS:
        if not spares[kind]:
            report.fail("missing", f"no spare of kind {kind}")
    if not registers:
        report.fail("missing", "the DEF holds no placed registers")

    print(f"{'kind':8} {'master':22} {'cells':>6} {'area um2':>9}  level")
    total_cells = 0
    total_area = 0.0
    rows = [(kind, master_name, level, spares[kind]) for kind, (master_name, level) in KINDS.items()]
    rows += [(f"tie{level}", TIES[level][0], level, ties[level]) for level in TIES]
    for kind, master_name, level, names in rows:
        area = 0.0
        for name in names:
            size = masters.get(components[name][0], {}).get("size") or (0.0, 0.0)
            area += size[0] * size[1]
        total_cells += len(names)
        total_area += area
        print(f"{kind:8} {master_name:22} {len(names):6d} {area:9.2f}  {level}")
    print(f"{'all':8} {len(clusters):3d} clusters{'':9} {total_cells:6d} {total_area:9.2f}")
    mixes = defaultdict(int)
    for cluster in clusters.values():
        mix = defaultdict(int)
        for _, kind in cluster["cells"]:
            mix[kind] += 1
        mixes[" ".join(f"{kind} {mix[kind]}" for kind in KINDS if mix[kind])] += 1
    for mix, count in sorted(mixes.items(), key=lambda item: -item[1]):
        print(f"clusters of {mix}: {count}")

    # TIES
    # Every input of a spare is on its own cluster's net of the kind's level, every output is open, and a tie net
    # holds its own tie cell's output and the inputs of its cluster's cells of that level, and nothing else.
    pin_nets = {}
    pins_of = defaultdict(list)
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance.startswith(PREFIX):
                if (instance, pin) in pin_nets:
                    report.fail("ties", f"{instance} {pin} is on both {pin_nets[(instance, pin)]} and {net}")
                pin_nets[(instance, pin)] = net
                pins_of[instance].append(pin)

    def describe(net, cluster, level):
        tie_net = TIE_NET.match(net)
        if not tie_net:
            return f"on the logic net {net}"
        if int(tie_net.group(1)) != cluster:
            return f"on another cluster's net {net}"
        return f"on the wrong level ({net})"

    # Spare flops clocked like the registers around them have their clock pin on a net that also holds the clock pin
    # of a register, the port's net before the clock tree and one of its leaves after it.
    clocked = args.flop_clock == "clock"
    clock_nets = set()
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            master_name = components.get(instance, ("", None))[0]
            if (not instance.startswith(PREFIX) and REGISTER_MASTER.match(master_name)
                    and pin in masters.get(master_name, {}).get("clocks", ())):
                clock_nets.add(net)
                break

    # USED SPARES
    # A spare is used when a load hangs on its output or an input leaves its cluster's tie nets. The clock pin of a
    # spare flop clocked from the tree stays out of that rule, since it sits on a logic net while the flop is unused.
    ports = design["ports"]

    def roles(net):
        drivers = loads = 0
        for instance, pin in design["nets"].get(net, ()):
            if instance == "PIN":
                direction = ports.get(pin, "INPUT")
                drivers += direction in ("INPUT", "INOUT")
                loads += direction in ("OUTPUT", "INOUT")
                continue
            master = masters.get(components.get(instance, ("", None))[0])
            if master is None:
                continue
            drivers += pin in master["outputs"]
            loads += pin in master["inputs"]
        return drivers, loads

    used = {}
    for cluster_index, cluster in clusters.items():
        tie_nets_of_cluster = {f"{PREFIX}{cluster_index}_{level}" for level in TIES}
        for name, kind in cluster["cells"]:
            master = masters.get(components[name][0])
            if master is None:
                continue
            reasons = []
            for pin in sorted(master["outputs"]):
                net = pin_nets.get((name, pin))
                if net is not None and roles(net)[1]:
                    reasons.append(f"{pin} drives {net}")
            for pin in sorted(master["inputs"] - master["outputs"]):
                net = pin_nets.get((name, pin))
                if clocked and pin in master["clocks"]:
                    continue
                if net is not None and net not in tie_nets_of_cluster:
                    reasons.append(f"{pin} on {net}")
            if reasons:
                used[name] = (cluster_index, kind, reasons)
    used_inputs = {(name, pin) for name in used for pin in masters[components[name][0]]["inputs"]}
    print(f"used spares: {len(used)}")
    if used:
        print(f"{'spare':22} {'kind':6} {'cluster':>7}  connections")
        for name, (cluster_index, kind, reasons) in sorted(used.items(), key=lambda item: (item[1][0], item[0])):
            print(f"{name:22} {kind:6} {cluster_index:7d}  {', '.join(reasons)}")

    inputs_tied = outputs_open = clocks_on_tree = 0
    used_driven = 0
    for cluster_index, cluster in sorted(clusters.items()):
        for level in TIES:
            if level not in cluster["ties"]:
                report.fail("ties", f"cluster {cluster_index} has no tie cell for its {level} net")
        for level, name in cluster["ties"].items():
            output = TIES[level][1]
            net = pin_nets.get((name, output))
            if net != f"{PREFIX}{cluster_index}_{level}":
                report.fail("ties", f"{name} {output} is {'floating' if net is None else 'on ' + net}, "
                                    f"planned to drive {PREFIX}{cluster_index}_{level}")
        for name, kind in cluster["cells"]:
            master = masters.get(components[name][0])
            if master is None:
                report.fail("masters", f"{name} is {components[name][0]}, which the LEFs do not hold")
                continue
            for pin in sorted(pins_of[name]):
                if pin not in master["inputs"] | master["outputs"]:
                    report.fail("ties", f"{name} {pin} on {pin_nets[(name, pin)]} is no signal pin of its master")

            # Every input of a used spare must be on a driven net, and its output must have no other driver.
            if args.eco and name in used:
                for pin in sorted(master["inputs"]):
                    net = pin_nets.get((name, pin))
                    if net is None:
                        report.fail("used", f"{name} {pin} of a used spare is floating")
                    elif not roles(net)[0]:
                        report.fail("used", f"{name} {pin} of a used spare is on {net}, which has no driver")
                    else:
                        used_driven += 1
                for pin in sorted(master["outputs"]):
                    net = pin_nets.get((name, pin))
                    if net is not None and roles(net)[0] > 1:
                        report.fail("used", f"{name} output {pin} of a used spare is on {net}, which has "
                                            f"{roles(net)[0]} drivers")
                continue

            planned = f"{PREFIX}{cluster_index}_{KINDS[kind][1]}"
            for pin in sorted(master["inputs"]):
                net = pin_nets.get((name, pin))
                if clocked and pin in master["clocks"]:
                    if net is None:
                        report.fail("ties", f"{name} {pin} is floating, planned on a register clock net")
                    elif net not in clock_nets:
                        report.fail("ties", f"{name} {pin} is on {net}, which clocks no register")
                    else:
                        clocks_on_tree += 1
                elif net == planned:
                    inputs_tied += 1
                elif net is None:
                    report.fail("ties", f"{name} {pin} is floating, planned on {planned}")
                else:
                    report.fail("ties", f"{name} {pin} is {describe(net, cluster_index, KINDS[kind][1])}, "
                                        f"planned on {planned}")
            for pin in sorted(master["outputs"]):
                net = pin_nets.get((name, pin))
                if net is None:
                    outputs_open += 1
                else:
                    report.fail("ties", f"{name} output {pin} is on {net}, planned open")

    owners = {name: (index, kind) for index, cluster in clusters.items() for name, kind in cluster["cells"]}
    tie_nets = 0
    for net, pins in sorted(design["nets"].items()):
        tie_net = TIE_NET.match(net)
        if not tie_net:
            continue
        tie_nets += 1
        cluster_index, level = int(tie_net.group(1)), tie_net.group(2)
        if cluster_index not in clusters:
            report.fail("ties", f"tie net {net} belongs to no cluster")
        own_tie = clusters[cluster_index]["ties"].get(level) if cluster_index in clusters else None
        drivers = 0
        for instance, pin in pins:
            if instance == "PIN":
                report.fail("ties", f"tie net {net} reaches the port {pin}")
                continue
            master = masters.get(components.get(instance, ("", None))[0])
            is_output = master is not None and pin in master["outputs"]
            drivers += is_output
            if instance == own_tie and pin == TIES[level][1]:
                continue
            owner = owners.get(instance)
            if args.eco and (instance, pin) in used_inputs:
                continue
            if (owner and owner[0] == cluster_index and KINDS[owner[1]][1] == level and master
                    and pin in master["inputs"] and not (clocked and pin in master["clocks"])):
                continue
            role = "driver" if is_output else "load"
            report.fail("ties", f"tie net {net} has another {role}, {instance} {pin}")
        if drivers != 1:
            report.fail("ties", f"tie net {net} has {drivers} drivers, not its one tie cell")

    # REACH
    print(f"{len(registers)} registers, reach {args.reach:g} um (Manhattan, between cell centres)")
    worst_distances = []
    beyond_list = []
    if registers and any(spares.values()):
        print(f"{'kind':8} {'median':>7} {'p99':>7} {'worst':>7} {'beyond':>7}  worst register and its nearest spare")
        places = [place for _, place in components.values() if place]
        span = max(max(x for x, _, _ in places) - min(x for x, _, _ in places), 1) / scale
        for kind in KINDS:
            points = []
            for name in spares[kind]:
                if name in used:
                    continue
                master_name, place = components[name]
                if place and master_name in masters:
                    points.append((*centre(masters[master_name], place, scale), name))
            if not points:
                message = f"no unused spare of kind {kind} is left, so all {len(registers)} registers are beyond it"
                if args.eco:
                    print(message)
                    beyond_list.extend((name, kind, math.inf, "") for name, _, _ in registers)
                else:
                    report.fail("reach", message)
                continue
            grid = Grid(points, max(5.0, span / math.sqrt(len(points))))
            distances = []
            worst = (-1.0, None, None)
            beyond = 0
            for name, x, y in registers:
                distance, spare = grid.nearest(x, y)
                distances.append(distance)
                if distance > worst[0]:
                    worst = (distance, name, spare[2])
                if distance > args.reach:
                    beyond += 1
                    beyond_list.append((name, kind, distance, spare[2]))
            distances.sort()
            print(f"{kind:8} {percentile(distances, 0.5):7.1f} {percentile(distances, 0.99):7.1f} {worst[0]:7.1f} "
                  f"{beyond:7d}  {worst[1]} to {worst[2]}")
            worst_distances.append(worst[0])
            if beyond and not args.eco:
                report.fail("reach", f"{beyond} registers are beyond the {args.reach:g} um reach of every {kind}, "
                                     f"worst {worst[1]} at {worst[0]:.1f} um from {worst[2]}")

    # Registers left beyond the reach of an unused spare are listed by name, worst first.
    if args.eco:
        beyond_registers = defaultdict(list)
        for name, kind, distance, spare in beyond_list:
            beyond_registers[name].append((kind, distance, spare))
        ranked = sorted(beyond_registers.items(), key=lambda item: -max(distance for _, distance, _ in item[1]))
        print(f"registers beyond {args.reach:g} um of an unused spare of some kind: {len(ranked)}")
        lines = []
        for name, misses in ranked:
            lines.append(f"{name} " + ", ".join(f"{kind} {distance:.1f} um ({spare or 'none left'})"
                                                for kind, distance, spare in misses))
        for line in lines[:SHOWN]:
            print(f"  {line}")
        if len(lines) > SHOWN:
            print(f"  {len(lines) - SHOWN} more{', in ' + args.beyond if args.beyond else ''}")
        if args.beyond:
            Path(args.beyond).parent.mkdir(parents=True, exist_ok=True)
            Path(args.beyond).write_text("".join(line + "\n" for line in lines))

    clock_note = f", {clocks_on_tree} spare flop clocks on register clock nets" if clocked else ""
    used_note = f", {used_driven} inputs of used spares on driven nets" if args.eco else ""
    print(f"ties: {inputs_tied} spare inputs on their planned tie nets{clock_note}, {outputs_open} spare outputs "
          f"open, {tie_nets} tie nets{used_note}")
    report.print_failures()
    elapsed = time.monotonic() - start
    if report.failures:
        print(f"spare reach: FAIL ({report.summary()}; {elapsed:.1f} s)")
        return 1
    if args.eco:
        worst_note = f"worst {max(worst_distances):.1f} um" if worst_distances else "no unused spare"
        print(f"spare reach: PASS (ECO with {len(used)} used spares, their inputs driven; unused spares reach "
              f"{worst_note}, {len(beyond_registers)} of {len(registers)} registers beyond {args.reach:g} um of "
              f"some kind; {len(clusters)} clusters; {elapsed:.1f} s)")
        return 0
    print(f"spare reach: PASS ({len(registers)} registers within {args.reach:g} um of every kind, worst "
          f"{max(worst_distances):.1f} um, {len(clusters)} clusters, ties as planned; {elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
