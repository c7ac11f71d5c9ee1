#!/usr/bin/env python3
import re

from rewrite import arguments, fail, rewrite

HEADER = re.compile(r"^(\s*NETS\s+)(\d+)(\s*;.*)$", re.S)


def main():
    parser = arguments("Use three spare cells of one cluster in a DEF, as an ECO would: the inverter drives the "
                       "NAND's input A and the NAND drives the flop's D, each on a new net.")
    parser.add_argument("--cluster", type=int, default=0)
    parser.add_argument("--float", dest="floating", metavar="PIN", choices=("A", "B"),
                        help="also take this input of the NAND off every net, so that a used spare floats")
    args = parser.parse_args()

    prefix = f"spare_{args.cluster}_"
    inverter, nand, flop = f"{prefix}inv_0", f"{prefix}nand2_0", f"{prefix}flop_0"
    tie_net = f"{prefix}low"
    taken = {(nand, "A"), (flop, "D")}
    if args.floating == "B":
        taken.add((nand, "B"))
    new_nets = [(f"eco_{prefix}a", [(inverter, "Y"), (nand, "A")]),
                (f"eco_{prefix}y", [(nand, "Y"), (flop, "D")])]
    if args.floating == "A":
        new_nets[0][1].remove((nand, "A"))
    connection = re.compile(r"\(\s*(" + re.escape(prefix) + r"\S+)\s+(\S+)\s*\)\s?")
    removed = []

    def take(match):
        if (match.group(1), match.group(2)) in taken:
            removed.append((match.group(1), match.group(2)))
            return ""
        return match.group(0)

    def edit(lines):
        section = None
        net = None
        for line in lines:
            words = line.split()
            if (match := HEADER.match(line)):
                section = "NETS"
                line = f"{match.group(1)}{int(match.group(2)) + len(new_nets)}{match.group(3)}"
            elif words[:2] == ["END", "NETS"]:
                for name, pins in new_nets:
                    yield f"    - {name} " + " ".join(f"( {cell} {pin} )" for cell, pin in pins) + " + USE SIGNAL ;\n"
                section = None
            elif section == "NETS":
                if words[:1] == ["-"] and len(words) > 1:
                    net = words[1]
                if net == tie_net:
                    line = connection.sub(take, line)
            yield line

    rewrite(args.file, args.out, edit)
    if sorted(removed) != sorted(taken):
        fail(f"took {sorted(removed)} off {tie_net}, expected {sorted(taken)}")
    floating = f", {nand} {args.floating} left floating" if args.floating else ""
    print(f"use_spare: {inverter} Y drives {nand} A and {nand} Y drives {flop} D{floating}")


if __name__ == "__main__":
    main()
