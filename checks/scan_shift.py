#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models
import liberty_functions

ROOT = Path(__file__).resolve().parent.parent
CHAIN_LIMIT = 450
EXTRA_CYCLES = 256           # compared bits per chain beyond its length
SIM_TIMEOUT_S = 1800
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def net_name(text):
    return text[1:].strip() if text.startswith("\\") else text.strip()


# NETLIST
def read_netlist(path):
    text = re.sub(r"//.*?$|/\*.*?\*/", "", Path(path).read_text(), flags=re.M | re.S)
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for target, source in ASSIGN.findall(text):
        aliases.setdefault(net_name(source), []).append(net_name(target))
    return instances, loads, aliases


def liberty_files(cells):
    flavours = {FLAVOURS[match.group(1)] for cell in cells if (match := re.search(r"_ASAP7_75t_(R|L|SL)$", cell))}
    folder = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "lib" / "NLDM"
    files = []
    for flavour in sorted(flavours):
        files += sorted(folder.glob(f"asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*"))
    return files


# CELL ROLES
# A scan flop is a cell with a flop and an SI pin. With SE high its output must follow SI alone, and the
# polarity of that output is read from the flop's next state and the output's function. A repeater is a
# cell with one input and one output whose function follows or inverts that input.
def shift_polarity(cell):
    state, state_bar, next_state = cell.state
    polarity = {}
    for output in cell.pins("output"):
        results = {}
        for scan_in in (0, 1):
            for data in (0, 1):
                inputs = {pin: 0 for pin in cell.pins("input")}
                inputs.update({"SE": 1, "SI": scan_in, "D": data})
                stored = liberty_functions.evaluate(next_state, inputs)
                value = liberty_functions.evaluate(cell.function[output], {state: stored, state_bar: 1 - stored})
                results.setdefault(scan_in, set()).add(value)
        if any(len(values) != 1 for values in results.values()) or results[0] == results[1]:
            raise ValueError(f"{cell.name}/{output} does not follow SI alone with SE high")
        polarity[output] = results[0].pop()
    return polarity


def repeater_polarity(cell):
    inputs = cell.pins("input")
    outputs = cell.pins("output")
    if cell.state or len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.function:
        return None
    values = [liberty_functions.evaluate(cell.function[outputs[0]], {inputs[0]: value}) for value in (0, 1)]
    if values == [0, 1]:
        return outputs[0], 0
    if values == [1, 0]:
        return outputs[0], 1
    return None


def classify(cells):
    roles = {}
    for name, cell in cells.items():
        if cell.state and "SI" in cell.direction and "SE" in cell.direction:
            roles[name] = ("flop", shift_polarity(cell))
        elif (repeater := repeater_polarity(cell)):
            roles[name] = ("repeater", repeater)
    return roles


# CHAINS
def next_stage(net, instances, loads, aliases, roles, end_port):
    """Scan inputs and the end port that a net reaches through repeaters, each with the inversion on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end_port:
            found.append((end_port, parity))
        for alias in aliases.get(net, []):
            pending.append((alias, parity))
        for inst, pin in loads.get(net, []):
            cell, pins = instances[inst]
            kind, detail = roles.get(cell, (None, None))
            if kind == "flop" and pin == "SI":
                found.append((inst, parity))
            elif kind == "repeater" and pin != detail[0]:
                pending.append((pins.get(detail[0], ""), parity ^ detail[1]))
    return found


def trace_chain(chain, instances, loads, aliases, roles):
    end_port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    parity = 0
    flops = []
    while True:
        found = next_stage(net, instances, loads, aliases, roles, end_port)
        if len(found) != 1:
            where = f"scan_in[{chain}]" if not flops else flops[-1]
            targets = ", ".join(item for item, _ in found) or "nothing"
            raise ValueError(f"chain {chain}: after {len(flops)} flops ({where}) the path reaches {targets}")
        stage, inversion = found[0]
        parity ^= inversion
        if stage == end_port:
            return flops, parity
        if stage in flops:
            raise ValueError(f"chain {chain} loops back to {stage}")
        flops.append(stage)
        cell, pins = instances[stage]
        outputs = [pin for pin in roles[cell][1] if pins.get(pin)]
        if len(outputs) != 1:
            raise ValueError(f"chain {chain}: {stage} drives the chain from {len(outputs)} outputs")
        parity ^= roles[cell][1][outputs[0]]
        net = pins[outputs[0]]


def read_chain_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0].isdigit():
            chains[int(fields[0])] = (fields[1], int(fields[2]), net_name(fields[3].replace("\\", "")),
                                      net_name(fields[4].replace("\\", "")))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain report of the stitching stage")
    parser.add_argument("--work", default=str(ROOT / "build" / "own_checks" / "scan_shift"))
    parser.add_argument("--models", nargs="*", default=[], help="own macro models in place of the kit's")
    parser.add_argument("--limit", type=int, default=CHAIN_LIMIT, help="longest chain in flops")
    args = parser.parse_args()

    netlist = Path(args.netlist).resolve()
    report = Path(args.chains).resolve()
    for path in (netlist, report):
        if not path.is_file():
            fail(f"no file {path}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # TRACE
    instances, loads, aliases = read_netlist(netlist)
    used = {cell for cell, _ in instances.values()}
    libraries = liberty_files(used)
    if not libraries:
        fail("no Liberty files found for the cells of the netlist")
    roles = classify(liberty_functions.read_cells(libraries, used))
    if not any(kind == "flop" for kind, _ in roles.values()):
        fail("no scan flop among the cells of the netlist")

    declared = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", netlist.read_text(), re.M)
    count = int(declared.group(1)) + 1 if declared else 0
    reported = read_chain_report(report)
    if count == 0:
        fail("the netlist has no scan_in port")
    if sorted(reported) != list(range(count)):
        fail(f"the netlist has {count} chains and the chain report lists {len(reported)}")

    chains = []
    problems = []
    for chain in range(count):
        try:
            flops, inverts = trace_chain(chain, instances, loads, aliases, roles)
        except ValueError as error:
            problems.append(str(error))
            continue
        clock, length, first, last = reported[chain]
        if len(flops) != length:
            problems.append(f"chain {chain} holds {len(flops)} flops in the netlist and {length} in the chain report")
        elif flops and (flops[0] != first or flops[-1] != last):
            problems.append(f"chain {chain} runs from {flops[0]} to {flops[-1]}, the report from {first} to {last}")
        if len(flops) > args.limit:
            problems.append(f"chain {chain} holds {len(flops)} flops, over {args.limit}")
        chains.append((chain, clock, len(flops), inverts))
    for problem in problems:
        print(f"scan_shift: {problem}")
    if problems:
        fail(f"{len(problems)} chain faults in {netlist}")
    flops = sum(length for _, _, length, _ in chains)
    longest = max(length for _, _, length, _ in chains)
    inverting = sum(inverts for *_, inverts in chains)
    print(f"scan_shift: {count} chains, {flops} flops, longest {longest} (limit {args.limit}), "
          f"{inverting} inverting end to end")

    # SIMULATION
    cycles = longest + EXTRA_CYCLES
    package = work / "scan_chains.sv"
    package.write_text(
        "package scan_chains;\n"
        f"  localparam int CHAINS = {count};\n"
        f"  localparam int CYCLES = {cycles};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for _, _, length, _ in chains)}}};\n"
        f"  localparam bit INVERTS [CHAINS] = '{{{', '.join(str(inverts) for *_, inverts in chains)}}};\n"
        "endpackage\n")
    try:
        models = kit_models.model_files(netlist, work, args.models)
    except (LookupError, FileNotFoundError) as error:
        fail(str(error))
    filelist = work / "files.f"
    names = [*models, netlist, package, ROOT / "checks" / "scan_shift_tb.sv"]
    filelist.write_text("".join(f"{name}\n" for name in names))
    log = work / "sim.log"
    log.unlink(missing_ok=True)
    command = ["make", "-s", "-C", str(ROOT), "-f", "tools/gatesim.mk", "gate-sim", f"GATESIM_WORK={work}",
               f"GATESIM_FILELIST={filelist}", "GATESIM_TOP=scan_shift_tb", f"GATESIM_LOG={log}"]
    print("scan_shift: " + " ".join(command))
    try:
        result = subprocess.run(command, timeout=SIM_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {SIM_TIMEOUT_S} s")

    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    failed = [line for line in lines if line.startswith("SCAN chain") and " 0 mismatches" not in line]
    for line in failed[:20]:
        print(line)
    summary = [line for line in lines if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    for line in summary:
        print(line)
    if failed:
        fail(f"{len(failed)} of {count} chains did not shift; see {log}")
    if result.returncode != 0 or summary != [f"SCAN PASS {count} chains"]:
        fail(f"simulation did not finish cleanly (exit {result.returncode}); see {log}")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
