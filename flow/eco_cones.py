#!/usr/bin/env python3
import argparse
import fnmatch
import os
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import liberty_functions

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
BUS = re.compile(r"\bbus\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?\bdirection\s*:\s*(\w+)")
PORT = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

BITS = 8192                  # simulated input vectors
CHUNK = 64
INFORMATIVE = 32             # fewest ones, and zeros, for a signature to stand for its function
BIASES = (1, 1, 2, 2, -2, -2, 3, -3, 5, -5)   # ones probability 2**-n, or 1 - 2**n for negative n


def fail(message):
    print(f"eco_cones: FAIL {message}")
    sys.exit(1)


def net_name(text):
    return text[1:].strip() if text.startswith("\\") else text.strip()


# NETLISTS
class Netlist:
    def __init__(self, path):
        text = re.sub(r"//.*?$|/\*.*?\*/", "", Path(path).read_text(), flags=re.M | re.S)
        if re.search(r"^\s*assign\b", text, re.M):
            raise ValueError(f"{path} has assign statements, which this script does not read")
        self.inputs, self.outputs = [], []
        for kind, high, low, name in PORT.findall(text):
            bits = [f"{name}[{i}]" for i in range(int(low), int(high) + 1)] if high else [name]
            (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.instances = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = [item.strip() for item in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            pins[f"{pin}[{index}]"] = net_name(bit)
                elif net:
                    pins[pin] = net_name(net)
            self.instances[net_name(name)] = (cell, pins)
        self.driver = {}


def liberty_files(cells):
    flavours = {FLAVOURS[m.group(1)] for cell in cells if (m := re.search(r"_ASAP7_75t_(R|L|SL)$", cell))}
    folder = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "lib" / "NLDM"
    files = []
    for flavour in sorted(flavours):
        files += sorted(folder.glob(f"asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*"))
    return files + sorted(folder.glob("fakeram*.lib"))


# FUNCTIONS
# A Liberty function becomes a Python expression on bit vectors held as integers.
def compile_function(expression, mask_name="mask"):
    items = liberty_functions.tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def sum_of():
        value = product()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {product()})"
        return value

    def product():
        value = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            value = f"({value} ^ {factor()})"
        return value

    def factor():
        item = take()
        if item == "!":
            value = f"({mask_name} ^ {factor()})"
        elif item == "(":
            value = sum_of()
            take()
        elif item == "0":
            value = "0"
        elif item == "1":
            value = mask_name
        else:
            value = f"v[{item!r}]"
        while peek() == "'":
            take()
            value = f"({mask_name} ^ {value})"
        return value

    return sum_of()


def leaf_vector(rng):
    """A random vector whose chunks each have one of the biases, the same for every leaf."""
    value = 0
    for index in range(BITS // CHUNK):
        bias = BIASES[index % len(BIASES)]
        bits = rng.getrandbits(CHUNK)
        for _ in range(abs(bias) - 1):
            bits = bits & rng.getrandbits(CHUNK) if bias > 0 else bits | rng.getrandbits(CHUNK)
        value |= bits << (index * CHUNK)
    return value


class Simulator:
    """Signatures of every net from random values of the inputs, registers and macro outputs."""

    def __init__(self, netlist, cells, seed):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << BITS) - 1
        self.seed = seed
        self.functions = {}
        self.values = {}
        self.leaves = {}

    def leaf(self, key):
        if key not in self.leaves:
            rng = random.Random(f"{self.seed}:{key}")
            self.leaves[key] = leaf_vector(rng)
        return self.leaves[key]

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            source = compile_function(self.cells[cell].function[pin])
            self.functions[key] = eval(f"lambda v, mask: {source}")
        return self.functions[key]

    def run(self):
        netlist = self.netlist
        values = self.values
        mask = self.mask
        values["1'b0"] = 0
        values["1'b1"] = mask
        for port in netlist.inputs:
            values[port] = self.leaf(f"port:{port}")

        # Registers, latches, clock gates and macros start the cones.
        order = []
        for name, (cell, pins) in netlist.instances.items():
            info = self.cells[cell]
            outputs = [pin for pin in pins if direction(info, pin) == "output"]
            if not combinational(info):
                for pin in outputs:
                    if info.state is not None and pin in info.function:
                        state, state_bar, _ = info.state
                        stored = self.leaf(f"reg:{name}")
                        source = compile_function(info.function[pin])
                        values[pins[pin]] = eval(f"lambda v, mask: {source}")(
                            {state: stored, state_bar: mask ^ stored}, mask)
                    else:
                        values[pins[pin]] = self.leaf(f"out:{name}/{pin}")
                continue
            inputs = [pins[pin] for pin in info.pins("input") if pin in pins]
            order.append((name, cell, pins, outputs, inputs))

        # Combinational cells as soon as every input is ready.
        pending = {}
        waiting = {}
        ready = []
        for item in order:
            missing = {net for net in item[4] if net not in values}
            if missing:
                pending[item[0]] = [item, len(missing)]
                for net in missing:
                    waiting.setdefault(net, []).append(item[0])
            else:
                ready.append(item)
        while ready:
            name, cell, pins, outputs, inputs = ready.pop()
            v = {pin: values[pins[pin]] for pin in self.cells[cell].pins("input") if pin in pins}
            for pin in outputs:
                net = pins[pin]
                values[net] = self.function(cell, pin)(v, mask)
                for other in waiting.pop(net, []):
                    entry = pending[other]
                    entry[1] -= 1
                    if entry[1] == 0:
                        ready.append(entry[0])
                        del pending[other]
        if pending:
            names = sorted(pending)[:5]
            raise ValueError(f"{len(pending)} cells never got all inputs, for example {', '.join(names)}")


def combinational(info):
    """A cell whose every output is a function of its own inputs alone."""
    if info.state is not None:
        return False
    inputs = set(info.pins("input"))
    for pin in info.pins("output"):
        if pin not in info.function:
            return False
        names = {item for item in liberty_functions.tokens(info.function[pin]) if item[0].isalpha() or item[0] == "_"}
        if not names <= inputs:
            return False
    return True


def direction(info, pin):
    return info.direction.get(pin) or info.direction.get(pin.split("[")[0], "")


def informative(value):
    ones = bin(value).count("1")
    return INFORMATIVE <= ones <= BITS - INFORMATIVE


# PLACEMENT
def read_locations(path):
    locations = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := COMPONENT.match(line)):
                locations[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return locations


def main():
    parser = argparse.ArgumentParser(description="Cells of a functional ECO, from the resynthesized netlist.")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl file for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that the layout adds (scan)")
    args = parser.parse_args()

    new = Netlist(args.new)
    old = Netlist(args.old)
    used = {cell for cell, _ in new.instances.values()} | {cell for cell, _ in old.instances.values()}
    cells = liberty_functions.read_cells(liberty_files(used), used)
    for path in liberty_files(used):
        if "fakeram" in path.name:
            text = liberty_functions.read_text(path)
            for match in liberty_functions.CELL.finditer(text):
                if match.group(1) in cells:
                    for bus, kind in BUS.findall(text):
                        cells[match.group(1)].direction[bus] = kind
    if used - set(cells):
        fail(f"no Liberty cell for {', '.join(sorted(used - set(cells))[:5])}")
    if set(new.inputs) != set(old.inputs) or set(new.outputs) != set(old.outputs):
        fail("the two netlists have different ports")

    # SIGNATURES
    new_sim = Simulator(new, cells, args.seed)
    old_sim = Simulator(old, cells, args.seed)
    for simulator in (new_sim, old_sim):
        try:
            simulator.run()
        except ValueError as error:
            fail(str(error))
    by_signature = {}
    for net, value in old_sim.values.items():
        by_signature.setdefault(value, []).append(net)

    # CHANGED END POINTS
    # Register inputs, clock-gate enables, macro inputs and output ports of the new netlist whose function differs
    # from the routed netlist's.
    def endpoints(netlist):
        found = {}
        for name, (cell, pins) in netlist.instances.items():
            info = cells[cell]
            if combinational(info):
                continue
            if info.state is not None:
                if "D" in pins:
                    found[(name, "D")] = pins["D"]
                continue
            for pin in pins:
                if direction(info, pin) == "input" and pin not in ("CLK", "clk", "SI", "SE"):
                    found[(name, pin)] = pins[pin]
        for port in netlist.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore):
                found[("port", port)] = port
        return found

    new_ends = endpoints(new)
    old_ends = endpoints(old)
    added = sorted(key for key in new_ends if key not in old_ends)

    # An end point in the combinational fan-out of a new register has changed, however rarely the simulation
    # shows it; elsewhere a differing signature shows the change.
    reached = set()
    front = [net for name, pin in added if pin == "D"
             for p, net in new.instances[name][1].items() if direction(cells[new.instances[name][0]], p) == "output"]
    loads = {}
    for name, (cell, pins) in new.instances.items():
        for pin, net in pins.items():
            if direction(cells[cell], pin) == "input":
                loads.setdefault(net, []).append((name, pin))
    while front:
        net = front.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in loads.get(net, []):
            info = cells[new.instances[name][0]]
            if combinational(info):
                front.extend(n for p, n in new.instances[name][1].items() if direction(info, p) == "output")
    changed = []
    for key, net in sorted(new_ends.items()):
        if key in old_ends and (net in reached or new_sim.values.get(net) != old_sim.values.get(old_ends[key])):
            changed.append(key)
    removed = sorted(name for name, (cell, _) in old.instances.items()
                     if cells[cell].state is not None and name not in new.instances)
    new_registers = [name for name, pin in added if pin == "D"]
    unknown = [key for key in added if key[1] != "D"]
    if unknown:
        fail(f"new end points other than registers: {unknown[:5]}")

    # PATCH CONES
    # Each net of a changed cone that the routed netlist already has, by its signature, is taken from there, the
    # driver nearest the end point first. Nets with too few ones or zeros to stand for their function are built anew.
    locations = read_locations(args.def_file)
    old_drivers = {}
    for name, (cell, pins) in old.instances.items():
        info = cells.get(cell)
        for pin, net in pins.items():
            if direction(info, pin) == "output":
                old_drivers[net] = name
    clock_like = re.compile(r"clk|clock", re.I)

    created = {}
    new_cells = []
    new_nets = []
    register_nets = {}
    for name in new_registers:
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if cells[cell].direction.get(pin) == "output":
                register_nets[net] = f"{args.prefix}_{len(register_nets)}_q"
    new_nets.extend(register_nets.values())

    def anchor_of(key):
        name = key[0]
        if name in locations:
            return locations[name]
        points = [locations[old_drivers[net]] for net in matched.values() if old_drivers.get(net) in locations]
        if not points:
            return (0, 0)
        return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

    def pick(net, anchor):
        value = new_sim.values[net]
        if net in reached or not informative(value):
            return None
        candidates = [n for n in by_signature.get(value, []) if n in old_drivers and not clock_like.search(n)]
        candidates += [n for n in by_signature.get(value, []) if n in old.inputs]
        if not candidates:
            return None

        def distance(candidate):
            point = locations.get(old_drivers.get(candidate), (10 ** 12, 10 ** 12))
            return abs(point[0] - anchor[0]) + abs(point[1] - anchor[1])
        return min(candidates, key=distance)

    matched = {}
    new_driver = {}
    for name, (cell, pins) in new.instances.items():
        info = cells.get(cell)
        for pin, net in pins.items():
            if info is not None and info.direction.get(pin) == "output":
                new_driver[net] = (name, pin)

    def build(net, anchor):
        if net in register_nets:
            return register_nets[net]
        if net in created:
            return created[net]
        found = pick(net, anchor)
        if found is not None:
            matched[net] = found
            return found
        if net in new.inputs:
            return net
        driver = new_driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver in the new netlist")
        name, _ = driver
        cell, pins = new.instances[name]
        info = cells[cell]
        if not combinational(info):
            raise ValueError(f"net {net} comes from {name}, which has no match in the routed netlist")
        output = f"{args.prefix}_net_{len(created)}"
        created[net] = output
        new_nets.append(output)
        connections = {}
        for pin, pin_net in pins.items():
            if info.direction.get(pin) == "output":
                connections[pin] = output if pin_net == net else None
            else:
                connections[pin] = build(pin_net, anchor)
        new_cells.append((f"{args.prefix}_cell_{len(new_cells)}", cell, connections))
        return output

    reconnect = []
    try:
        for key in changed + [(name, "D") for name in new_registers]:
            anchor = anchor_of(key)
            source = build(new_ends[key], anchor)
            if key in changed:
                reconnect.append((key[0], key[1], source))
    except ValueError as error:
        fail(str(error))

    # RELEASED CELLS
    # Old cells that drove only the rewired end points, directly or through one another, lose every load. Each new
    # cell takes the place and wiring of a released cell of the same function where one is left, and the rest of
    # the released cells are removed.
    old_loads = {}
    for name, (cell, pins) in old.instances.items():
        for pin, net in pins.items():
            if direction(cells[cell], pin) == "input":
                old_loads.setdefault(net, set()).add((name, pin))
    rewired = {(name, pin) for name, pin, _ in reconnect}
    kept = set(matched.values()) | set(old.outputs)
    released = set()
    grown = True
    while grown:
        grown = False
        candidates = {old_drivers.get(net) for name, pin in rewired for net in [old.instances[name][1][pin]]}
        candidates |= {old_drivers.get(net) for cell in released
                       for pin, net in old.instances[cell][1].items()
                       if direction(cells[old.instances[cell][0]], pin) == "input"}
        for candidate in candidates - released - {None}:
            cell, pins = old.instances[candidate]
            if not combinational(cells[cell]):
                continue
            outputs = [net for pin, net in pins.items() if direction(cells[cell], pin) == "output"]
            if any(net in kept for net in outputs):
                continue
            if all(load in rewired or load[0] in released for net in outputs for load in old_loads.get(net, ())):
                released.add(candidate)
                grown = True

    def function_of(cell):
        info = cells[cell]
        return tuple(sorted((pin, info.function.get(pin, "")) for pin in info.direction))

    reused = {}
    free = set(released)
    for index, (name, cell, connections) in enumerate(new_cells):
        same = [old_name for old_name in free if old.instances[old_name][0] == cell]
        if not same:
            same = [old_name for old_name in free if function_of(old.instances[old_name][0]) == function_of(cell)]
        if not same:
            continue
        points = [locations[old_drivers[net]] for net in connections.values()
                  if net and old_drivers.get(net) in locations]
        x = sum(p[0] for p in points) // max(len(points), 1)
        y = sum(p[1] for p in points) // max(len(points), 1)
        choice = min(sorted(same), key=lambda old_name: abs(locations.get(old_name, (0, 0))[0] - x)
                     + abs(locations.get(old_name, (0, 0))[1] - y))
        free.discard(choice)
        reused[index] = choice
    removed_cells = sorted(free)

    registers = []
    for name in new_registers:
        cell, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            if cells[cell].direction.get(pin) == "output":
                connections[pin] = register_nets[net]
            elif pin == "D":
                connections[pin] = build(net, anchor_of((name, pin)))
            else:
                connections[pin] = None
        registers.append((name, cell, connections))

    # RESULT
    def tcl_list(items):
        return " ".join("{" + str(item).replace("\\", "") + "}" for item in items)

    with open(args.out, "w") as out:
        out.write(f"# Written by flow/eco_cones.py from {args.new} and {args.old}.\n")
        out.write(f"set eco_nets [list {tcl_list(new_nets)}]\n")
        out.write("set eco_registers [list")
        for name, cell, connections in registers:
            pins = " ".join(f"{pin} {{{net or ''}}}" for pin, net in sorted(connections.items()))
            out.write(f" \\\n  [list {{{name}}} {cell} [list {pins}]]")
        out.write("]\n")
        out.write("set eco_cells [list")
        for index, (name, cell, connections) in enumerate(new_cells):
            if index in reused:
                continue
            pins = " ".join(f"{pin} {{{net or ''}}}" for pin, net in sorted(connections.items()) if net)
            out.write(f" \\\n  [list {name} {cell} [list {pins}]]")
        out.write("]\n")
        out.write("set eco_rewired [list")
        for index, old_name in sorted(reused.items()):
            _, cell, connections = new_cells[index]
            pins = " ".join(f"{pin} {{{net or ''}}}" for pin, net in sorted(connections.items()) if net)
            out.write(f" \\\n  [list {{{old_name}}} {old.instances[old_name][0]} [list {pins}]]")
        out.write("]\n")
        out.write(f"set eco_removed [list {tcl_list(removed_cells)}]\n")
        out.write("set eco_reconnect [list")
        for name, pin, net in reconnect:
            out.write(f" \\\n  [list {{{name}}} {pin} {{{net}}}]")
        out.write("]\n")

    with open(args.report, "w") as report:
        report.write(f"new netlist {args.new}: {len(new.instances)} cells\n")
        report.write(f"routed netlist {args.old}: {len(old.instances)} cells\n")
        report.write(f"signatures: {BITS} vectors, informative with at least {INFORMATIVE} ones and zeros\n")
        for key in changed:
            report.write(f"changed end point: {key[0]}/{key[1]}\n")
        for name in new_registers:
            report.write(f"new register: {name} ({new.instances[name][0]})\n")
        for name in removed:
            report.write(f"register without a match in the new netlist: {name}\n")
        for net, found in sorted(matched.items()):
            report.write(f"taken from the routed netlist: {found} for {net}\n")
        for index, (name, cell, connections) in enumerate(new_cells):
            if index in reused:
                report.write(f"rewired cell: {reused[index]} {old.instances[reused[index]][0]} for {cell} "
                             f"{connections}\n")
            else:
                report.write(f"new cell: {name} {cell} {connections}\n")
        for name in removed_cells:
            report.write(f"removed cell: {name} {old.instances[name][0]}\n")
        report.write(f"summary: {len(changed)} changed end points, {len(new_registers)} new registers, "
                     f"{len(new_cells) - len(reused)} new logic cells, {len(reused)} cells rewired, "
                     f"{len(removed_cells)} cells removed, {len(matched)} nets taken from the routed netlist\n")
    print(open(args.report).read().splitlines()[-1])
    if removed:
        fail(f"{len(removed)} registers of the routed netlist are missing from the new one")


if __name__ == "__main__":
    main()
