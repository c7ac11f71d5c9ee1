#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# Control registers by unit, and the spare kind that stands in for each cell family of their cones. An AND or OR
# is a NAND or NOR with an inverter.
UNITS = {
    "drain picker": r"^\\?u_drain\.(?!g_skid)",
    "bank state": r"^\\?g_bank\[\d\]\.u_bank\.u_state\.",
    "ingress control": r"^\\?u_ingress\.(?!g_entry)",
    "APB registers and counters": r"^\\?u_(regs|apb|epoch)\.",
}
KINDS = [
    ("inv", r"^INV"),
    ("nand2", r"^(NAND|AND)\d"),
    ("nor2", r"^(NOR|OR)\d"),
    ("aoi22", r"^(AOI|AO|A2O)"),
    ("oai22", r"^(OAI|OA|O2A)"),
    ("xor2", r"^X(N)?OR"),
    ("buf", r"^(BUF|HB)"),
]


def read_netlist(path):
    text = open(path).read()
    start = text.find(");", text.find("module"))
    if start < 0:
        sys.exit(f"spare mix: no module header in {path}")
    insts = {}
    drivers = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text[start + 2:], re.S | re.M):
        master, name, body = match.groups()
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        insts[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = name
    if not insts:
        sys.exit(f"spare mix: no cells in {path}")
    return insts, drivers


def family(master):
    return re.sub(r"(x\d+p?\d*f?|xp\d+)$", "", master.split("_ASAP7")[0])


def main():
    parser = argparse.ArgumentParser(description="Cell kinds in the cones of the control registers, and the spare mix.")
    parser.add_argument("netlist")
    parser.add_argument("--gates", type=int, default=17, help="logic spares in a cluster")
    args = parser.parse_args()
    insts, drivers = read_netlist(args.netlist)

    # CONES
    # Each unit's cone runs back from its registers' inputs to registers, macros and ports. A cell shared by two
    # cones counts once.
    seen = set()
    registers = 0
    kinds = collections.Counter()
    other = collections.Counter()
    print(f"{'unit':28} {'registers':>9} {'cone cells':>10}")
    for unit, pattern in UNITS.items():
        heads = [name for name, (master, _) in insts.items() if master.startswith(("SDF", "DFF")) and re.match(pattern, name)]
        if not heads:
            sys.exit(f"spare mix: no registers of the {unit}")
        registers += len(heads)
        stack = [drivers[net] for name in heads for pin, net in insts[name][1].items() if pin not in OUTPUTS and net in drivers]
        cells = 0
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            master, pins = insts[name]
            if master.startswith(("SDF", "DFF", "ICG")) or master.startswith("fakeram"):
                continue
            cells += 1
            kind = next((kind for kind, rule in KINDS if re.match(rule, family(master))), None)
            if kind:
                kinds[kind] += 1
            else:
                other[family(master)] += 1
            stack.extend(drivers[net] for pin, net in pins.items() if pin not in OUTPUTS and net in drivers)
        print(f"{unit:28} {len(heads):9d} {cells:10d}")

    # MIX
    # Each kind gets its share of the gates a cluster, and at least one.
    total = sum(kinds.values())
    shares = {kind: kinds[kind] / total for kind, _ in KINDS}
    mix = {kind: max(1, round(share * args.gates)) for kind, share in shares.items()}
    print()
    print(f"{'kind':6} {'cone cells':>10} {'share':>6} {'a cluster':>9}")
    for kind, _ in KINDS:
        print(f"{kind:6} {kinds[kind]:10d} {100 * shares[kind]:5.1f}% {mix[kind]:9d}")
    print(f"{'other':6} {sum(other.values()):10d}   ({', '.join(f'{name} {count}' for name, count in other.most_common(6))})")
    print(f"{registers} control registers, {sum(mix.values())} logic spares a cluster")


if __name__ == "__main__":
    main()
