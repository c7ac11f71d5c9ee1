#!/usr/bin/env python3
import argparse
import copy
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import eco_cones
import liberty_functions
import scan_shift

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
CHAIN_LIMIT = 450
LEAF_PENALTY = 20.0


def fail(message):
    print(f"eco_spares: FAIL {message}")
    sys.exit(1)


# MAP
def read_map(path):
    registers, cells, pins = {}, [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "register" and len(fields) == 3:
            registers[fields[1]] = fields[2]
        elif fields[0] == "cell" and len(fields) >= 5:
            connections = dict(item.split("=", 1) for item in fields[4:])
            cells.append({"name": fields[1], "kind": fields[2], "anchor": fields[3].split(","), "pins": connections})
        elif fields[0] == "pin" and len(fields) == 4:
            pins.append((fields[1], fields[2], fields[3]))
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    return registers, cells, pins


def read_net_layers(path):
    """The routing layers of every net of the DEF."""
    layers = {}
    inside, name = False, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
                layers[name] = set()
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", line):
                layers[name].add(layer)
    return layers


# SCAN CHAINS
def trace_chains(path):
    """Every chain of the netlist as its list of flops, through the repeaters on its links."""
    instances, loads, aliases = scan_shift.read_netlist(Path(path))
    used = {cell for cell, _ in instances.values()}
    roles = scan_shift.classify(liberty_functions.read_cells(scan_shift.liberty_files(used), used))
    declared = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", Path(path).read_text(), re.M)
    if not declared:
        fail(f"{path} has no scan_in port")
    chains = {}
    for chain in range(int(declared.group(1)) + 1):
        try:
            chains[chain], _ = scan_shift.trace_chain(chain, instances, loads, aliases, roles)
        except ValueError as error:
            fail(str(error))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Map a functional change onto the spare cells of a layout.")
    parser.add_argument("--map", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the released layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the released layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--chains", required=True, help="scan chain report of the released layout")
    parser.add_argument("--prefix", required=True, help="name prefix of the new nets")
    parser.add_argument("--tcl", required=True, help="edits for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--keep-layers", nargs="*", default=[], help="layers whose wires no changed net may have")
    args = parser.parse_args()

    registers, wanted, pin_moves = read_map(args.map)
    net_layers = read_net_layers(args.def_file)
    base = eco_cones.Netlist(args.netlist)
    new = eco_cones.Netlist(args.new)
    places = eco_cones.read_locations(args.def_file)
    dbu = 1000.0
    report = []

    # SPARE CHOICE
    spares = {}
    for name, (cell, pins) in base.instances.items():
        match = SPARE.match(name)
        if match and match.group(2) not in ("tielow", "tiehigh"):
            spares.setdefault(match.group(2), []).append(name)
    if not spares:
        fail("no spare cells in the netlist")

    def place(name):
        if re.fullmatch(r"-?[\d.]+", name[0] if isinstance(name, list) else name):
            raise ValueError
        if name not in places:
            fail(f"{name} is not placed in {args.def_file}")
        x, y = places[name]
        return x / dbu, y / dbu

    def anchor_of(cell):
        items = cell["anchor"]
        if len(items) == 2 and all(re.fullmatch(r"-?[\d.]+", item) for item in items):
            return float(items[0]), float(items[1])
        points = [place(item) for item in items]
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    used = {}
    for cell in wanted:
        kind = cell["kind"]
        if kind not in spares:
            fail(f"cell {cell['name']}: no spare of kind {kind}")
        x, y = anchor_of(cell)
        free = [name for name in spares[kind] if name not in used.values()]
        if not free:
            fail(f"cell {cell['name']}: every spare of kind {kind} is used")
        best = min(free, key=lambda name: (abs(place(name)[0] - x) + abs(place(name)[1] - y), name))
        used[cell["name"]] = best
        cell["spare"] = best
        cell["distance"] = abs(place(best)[0] - x) + abs(place(best)[1] - y)

    # NETS
    # A net that a map cell drives and that the released netlist lacks is new; every other name must exist.
    existing = set()
    for _, (_, pins) in base.instances.items():
        existing.update(pins.values())
    existing.update(base.inputs)
    existing.update(base.outputs)
    outputs = {"Y", "QN"}
    driven = {}
    for cell in wanted:
        for pin, net in cell["pins"].items():
            if pin in outputs:
                driven[net] = (cell["name"], pin)
    for cell in wanted:
        for pin, net in cell["pins"].items():
            if pin not in outputs and net not in existing and net not in driven:
                fail(f"cell {cell['name']} pin {pin}: net {net} is neither in the netlist nor driven by the map")
    for inst, pin, net in pin_moves:
        if inst not in base.instances:
            fail(f"pin move: no instance {inst}")
        if net != "-" and net not in existing and net not in driven:
            fail(f"pin move {inst}/{pin}: no net {net}")
    new_nets = sorted(net for net in driven if net not in existing)
    for cell in wanted:
        for pin, net in cell["pins"].items():
            if net in existing and net_layers.get(net, set()) & set(args.keep_layers):
                fail(f"cell {cell['name']} pin {pin}: net {net} has wires on "
                     f"{' '.join(sorted(net_layers[net] & set(args.keep_layers)))}, which the change keeps")

    def real(net):
        return f"{args.prefix}_{net}" if net in new_nets else net

    # SCAN
    # Each new flop joins the chain link whose two flops lie nearest to it, in a chain with room. A neighbour on
    # another clock leaf counts as LEAF_PENALTY um farther, since the skew between leaves is what a scan link's hold
    # has to cover.
    chains = trace_chains(args.netlist)
    if not chains:
        fail("no scan chains traced from scan_in ports")
    chain_of = {flop: (index, position) for index, flops in chains.items() for position, flop in enumerate(flops)}
    lengths = {index: len(flops) for index, flops in chains.items()}
    scan = []
    for cell in wanted:
        if cell["kind"] != "flop":
            continue
        sx, sy = place(cell["spare"])
        leaf = base.instances[cell["spare"]][1].get("CLK")
        best = None
        for index, flops in chains.items():
            if lengths[index] >= CHAIN_LIMIT:
                continue
            for position in range(1, len(flops)):
                before, after = flops[position - 1], flops[position]
                if any(item[2] == after for item in scan):
                    continue
                bx, by = place(before)
                ax, ay = place(after)
                reach = abs(bx - sx) + abs(by - sy) + abs(ax - sx) + abs(ay - sy)
                reach += LEAF_PENALTY * sum(base.instances[flop][1].get("CLK") != leaf for flop in (before, after))
                if best is None or reach < best[0]:
                    best = (reach, index, after, before)
        if best is None:
            fail(f"no scan chain with room for {cell['name']}")
        reach, index, after, before = best
        after_pins = base.instances[after][1]
        cell["pins"]["SI"] = after_pins["SI"]
        # The scan enable comes from the nearest flop of the chain whose enable net keeps off the held layers.
        enables = sorted((abs(place(flop)[0] - sx) + abs(place(flop)[1] - sy), base.instances[flop][1]["SE"])
                         for flop in chains[index] if base.instances[flop][1].get("SE"))
        enables = [net for _, net in enables if not net_layers.get(net, set()) & set(args.keep_layers)]
        if not enables:
            fail(f"{cell['name']}: no scan enable net of chain {index} keeps off {' '.join(args.keep_layers)}")
        cell["pins"]["SE"] = enables[0]
        cell["scan"] = (index, before, after, reach)
        scan.append((cell["name"], index, after))
        lengths[index] += 1

    for cell in wanted:
        for pin in ("SI", "SE"):
            net = cell["pins"].get(pin)
            if net in existing and net_layers.get(net, set()) & set(args.keep_layers):
                fail(f"cell {cell['name']} pin {pin}: net {net} has wires on layers that the change keeps")

    # EDITED NETLIST
    edited = copy.deepcopy(base)
    renamed = {}
    for inst, pin, net in pin_moves:
        cell, pins = edited.instances[inst]
        if net == "-":
            pins.pop(pin, None)
        else:
            pins[pin] = real(net)
    for cell in wanted:
        master, pins = edited.instances[cell["spare"]]
        for pin, net in cell["pins"].items():
            pins[pin] = real(net)
    for cell in wanted:
        if cell["kind"] == "flop":
            _, index, after = next(item for item in scan if item[0] == cell["name"])
            edited.instances[after][1]["SI"] = real(cell["pins"]["QN"])
    for register, cell_name in registers.items():
        spare = used.get(cell_name)
        if spare is None:
            fail(f"register {register}: no map cell {cell_name}")
        renamed[spare] = register
    for spare, register in renamed.items():
        edited.instances[register] = edited.instances.pop(spare)

    # CHECK BY SIMULATION
    # Every register's D input and every output port of the mapped netlist against the patched synthesis, on the
    # same random values of inputs, registers and macro outputs.
    cell_names = {cell for cell, _ in edited.instances.values()} | {cell for cell, _ in new.instances.values()}
    libraries = eco_cones.liberty_files(cell_names)
    cells = liberty_functions.read_cells(libraries, cell_names)
    for path in libraries:
        if "fakeram" in path.name:
            text = liberty_functions.read_text(path)
            for match in liberty_functions.CELL.finditer(text):
                if match.group(1) in cells:
                    for bus, kind in eco_cones.BUS.findall(text):
                        cells[match.group(1)].direction[bus] = kind
    missing = cell_names - set(cells)
    if missing:
        fail(f"no Liberty cell for {', '.join(sorted(missing)[:5])}")
    simulators = {}
    for label, netlist in (("mapped", edited), ("patched", new)):
        simulator = eco_cones.Simulator(netlist, cells, "eco_spares")
        try:
            simulator.run()
        except ValueError as error:
            fail(f"{label} netlist: {error}")
        simulators[label] = simulator

    def endpoints(netlist):
        found = {}
        for name, (cell, pins) in netlist.instances.items():
            info = cells[cell]
            if info.state is not None and "D" in pins:
                found[(name, "D")] = pins["D"]
            elif not eco_cones.combinational(info):
                for pin, net in pins.items():
                    if eco_cones.direction(info, pin) == "input" and pin not in ("CLK", "clk", "SI", "SE"):
                        found[(name, pin)] = net
        for port in netlist.outputs:
            if not port.startswith("scan_out"):
                found[("port", port)] = port
        return found

    mapped_ends = endpoints(edited)
    patched_ends = endpoints(new)
    compared, differing = 0, []
    for key, net in patched_ends.items():
        if key not in mapped_ends:
            if key[0] in new.instances and cells[new.instances[key[0]][0]].state is not None:
                differing.append(f"{key[0]}/{key[1]}: no such register in the mapped netlist")
            continue
        compared += 1
        if simulators["mapped"].values.get(mapped_ends[key]) != simulators["patched"].values.get(net):
            differing.append(f"{key[0]}/{key[1]}")
    for register in registers:
        if (register, "D") not in patched_ends:
            fail(f"register {register} is not in the patched netlist")

    # REPORT
    def pin_place(net, skip):
        points = []
        for name, (cell, pins) in edited.instances.items():
            if name == skip:
                continue
            if net in pins.values():
                source = next((spare for spare, register in renamed.items() if register == name), name)
                if source in places:
                    points.append((place(source), name))
        return points

    report.append(f"{'cell':10s} {'kind':6s} {'spare':18s} {'cluster':>7s} {'x':>8s} {'y':>8s} {'anchor um':>9s} "
                  f"{'farthest pin um':>15s}")
    for cell in wanted:
        x, y = place(cell["spare"])
        farthest = 0.0
        for pin, net in cell["pins"].items():
            for (px, py), _ in pin_place(real(net), renamed.get(cell["spare"], cell["spare"])):
                farthest = max(farthest, abs(px - x) + abs(py - y))
        cluster = SPARE.match(cell["spare"]).group(1)
        report.append(f"{cell['name']:10s} {cell['kind']:6s} {cell['spare']:18s} {cluster:>7s} {x:8.2f} {y:8.2f} "
                      f"{cell['distance']:9.1f} {farthest:15.1f}")
    report.append("")
    for cell in wanted:
        if "scan" in cell:
            index, before, after, reach = cell["scan"]
            report.append(f"scan: {cell['name']} ({cell['spare']}) joins chain {index} between {before} and "
                          f"{after} ({reach:.1f} um to both), {lengths[index]} flops")
    kinds = {}
    for cell in wanted:
        kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
    report.append("spares used: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) +
                  f", {len(wanted)} in all, from clusters " +
                  ", ".join(sorted({SPARE.match(c['spare']).group(1) for c in wanted}, key=int)))
    report.append(f"new nets: {len(new_nets)}")
    report.append(f"simulation: {compared} end points compared with the patched synthesis, {len(differing)} differ")
    for item in differing[:20]:
        report.append(f"  differs: {item}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if differing:
        fail(f"{len(differing)} end points of the mapped netlist differ from the patched synthesis")
    if compared < len(patched_ends) // 2:
        fail(f"only {compared} of {len(patched_ends)} end points could be compared")

    # EDITS
    lines = []
    for net in new_nets:
        lines.append(f"eco_create_net {real(net)}")
    for inst, pin, net in pin_moves:
        lines.append(f"eco_connect {{{inst}}} {pin} {{{real(net) if net != '-' else '-'}}}")
    for cell in wanted:
        for pin, net in sorted(cell["pins"].items()):
            lines.append(f"eco_connect {cell['spare']} {pin} {{{real(net)}}}")
    for cell in wanted:
        if "scan" in cell:
            _, _, after, _ = cell["scan"]
            lines.append(f"eco_connect {{{after}}} SI {{{real(cell['pins']['QN'])}}}")
    for spare, register in sorted(renamed.items()):
        lines.append(f"eco_register {spare} {{{register}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    # CHAIN REPORT
    text = Path(args.chains).read_text().splitlines()
    out = []
    for line in text:
        fields = line.split()
        if len(fields) >= 5 and fields[0].isdigit() and int(fields[0]) in chains:
            index = int(fields[0])
            if int(fields[2]) != len(chains[index]):
                fail(f"chain {index}: {len(chains[index])} flops traced, {fields[2]} in {args.chains}")
            line = re.sub(r"^(\s*\S+\s+\S+\s+)\d+", lambda m: m.group(1) + f"{lengths[index]:>{len(fields[2])}}"
                          if len(str(lengths[index])) <= len(fields[2]) else m.group(1) + str(lengths[index]), line)
        out.append(line)
    Path(args.chains_out).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
