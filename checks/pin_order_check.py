#!/usr/bin/env python3
"""Check the pin-order file against the abstract, the netlist's ports and the spine's order."""
import argparse
import re
import sys

# North edge groups in the spine's order, west to east (the specification, section Physical requirements).
NORTH_GROUPS = ["wr_", "lk_req_", "lk_rsp_", "dr_", "ack_"]
TOLERANCE_UM = 0.0005

parser = argparse.ArgumentParser()
parser.add_argument("--order", required=True)
parser.add_argument("--spine", required=True, help="Tcl file with the north_ports and west_ports lists")
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="sheathbill_pb")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 30:
        print(f"FAIL: {message}")


# PIN-ORDER FILE
order = {}
edges = {}
for line in open(args.order):
    if line.startswith("#") or not line.strip():
        continue
    edge, index, name, layer, x, y = line.split()
    if name in order:
        fail(f"{name} is listed twice in the pin-order file")
    order[name] = (edge, int(index), layer, float(x), float(y))
    edges.setdefault(edge, []).append((int(index), name))
for edge, rows in edges.items():
    rows.sort()
    if [index for index, _ in rows] != list(range(len(rows))):
        fail(f"indices on the {edge} edge are not 0 to {len(rows) - 1}")
    edges[edge] = [name for _, name in rows]

# ABSTRACT
text = open(args.lef).read()
macro = re.search(rf"\nMACRO {re.escape(args.top)}\n(.*?)\nEND {re.escape(args.top)}\n", text, re.S)
if not macro:
    sys.exit(f"FAIL: {args.lef} has no macro {args.top}")
width, height = (float(v) for v in re.search(r"SIZE (\S+) BY (\S+) ;", macro.group(1)).groups())
lef = {}
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", macro.group(1), re.S):
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    shapes = re.findall(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
    if len(shapes) != 1:
        fail(f"abstract pin {name} has {len(shapes)} shapes, not one")
        continue
    layer, x0, y0, x1, y1 = shapes[0]
    x0, y0, x1, y1 = (float(v) for v in (x0, y0, x1, y1))
    if abs(y1 - height) < TOLERANCE_UM:
        edge = "north"
    elif abs(x0) < TOLERANCE_UM:
        edge = "west"
    elif abs(y0) < TOLERANCE_UM:
        edge = "south"
    elif abs(x1 - width) < TOLERANCE_UM:
        edge = "east"
    else:
        edge = "inside"
    lef[name] = (edge, layer, (x0 + x1) / 2, (y0 + y1) / 2)

# NETLIST PORTS
netlist = open(args.netlist).read()
module = re.search(rf"\bmodule\s+{re.escape(args.top)}\b(.*?)\bendmodule\b", netlist, re.S)
if not module:
    sys.exit(f"FAIL: {args.netlist} has no module {args.top}")
ports = {}
for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                              module.group(1), re.M):
    for port in (name.strip() for name in names.split(",")):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports[port] = [f"{port}[{bit}]" for bit in range(low, high + 1)]
        else:
            ports[port] = [port]
bits = {bit for group in ports.values() for bit in group}

# SAME PINS EVERYWHERE
for label, names in (("abstract", set(lef)), ("netlist", bits)):
    for name in sorted(set(order) - names):
        fail(f"{name} is in the pin-order file but not a port of the {label}")
    for name in sorted(names - set(order)):
        fail(f"{name} is a port of the {label} but not in the pin-order file")

# PLACE, LAYER AND EDGE
for name in sorted(set(order) & set(lef)):
    edge, _, layer, x, y = order[name]
    lef_edge, lef_layer, lef_x, lef_y = lef[name]
    if lef_edge != edge:
        fail(f"{name} is on the {lef_edge} edge of the abstract, not the {edge} edge")
    if lef_layer != layer:
        fail(f"{name} is on {lef_layer} in the abstract, not {layer}")
    if abs(lef_x - x) > TOLERANCE_UM or abs(lef_y - y) > TOLERANCE_UM:
        fail(f"{name} is at ({lef_x:.3f}, {lef_y:.3f}) in the abstract, not ({x:.3f}, {y:.3f})")

# ORDER ALONG EACH EDGE
# North runs west to east and west runs north to south, in the file and in the abstract.
along = {"north": lambda name: lef[name][2], "west": lambda name: -lef[name][3]}
for edge in ("south", "east"):
    if edges.get(edge):
        fail(f"{len(edges[edge])} pins are on the {edge} edge")
for edge, position in along.items():
    listed = [name for name in edges.get(edge, []) if name in lef]
    placed = sorted((name for name in lef if lef[name][0] == edge), key=position)
    if listed != placed:
        first = next(i for i, (a, b) in enumerate(zip(listed + [None], placed + [None])) if a != b)
        fail(f"{edge} edge order differs from the abstract at index {first}: "
             f"file {listed[first:first + 2]}, abstract {placed[first:first + 2]}")

# SPINE ORDER
spine = open(args.spine).read()
for edge in ("north", "west"):
    found = re.search(rf"set {edge}_ports \{{([^}}]*)\}}", spine)
    if not found:
        fail(f"{args.spine} has no {edge}_ports list")
        continue
    expected = []
    for port in found.group(1).split():
        if port not in ports:
            fail(f"port {port} of the {edge} list is not in the netlist")
            continue
        expected.extend(ports[port])
    if edges.get(edge, []) != expected:
        listed = edges.get(edge, [])
        first = next(i for i, (a, b) in enumerate(zip(listed + [None], expected + [None])) if a != b)
        fail(f"{edge} edge breaks the spine's order at index {first}: "
             f"file {listed[first:first + 2]}, expected {expected[first:first + 2]}")

north_group = [next((i for i, prefix in enumerate(NORTH_GROUPS) if name.startswith(prefix)), None)
               for name in edges.get("north", [])]
if None in north_group:
    fail(f"{edges['north'][north_group.index(None)]} is on the north edge but in no north group")
elif north_group != sorted(north_group):
    fail("north edge groups are not in the order " + ", ".join(NORTH_GROUPS))
for name in edges.get("west", []):
    if any(name.startswith(prefix) for prefix in NORTH_GROUPS):
        fail(f"{name} belongs on the north edge, not the west edge")

counts = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(edges.items()))
print(f"pin order: {len(order)} pins ({counts}), {len(lef)} signal pins in the abstract, {len(bits)} netlist port bits")
if failures:
    sys.exit(f"pin order check: {len(failures)} faults")
print("pin order check: passed")
