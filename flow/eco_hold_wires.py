#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# HOLD WIRES
# For an ECO's routing, every net but the changed ones becomes a special net whose wires are fixed shapes, so that
# the router lays the changed nets around wiring that it cannot move. A regular wire extends half its width past
# each end point unless the DEF gives the extension; special wires stop at their end points, so each extension is
# written out.
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def fail(message):
    print(f"eco_hold_wires: FAIL {message}")
    sys.exit(1)


def layer_widths(lef_text, dbu):
    widths = {}
    for block in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", lef_text, re.M | re.S):
        name, body = block.groups()
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width:
                widths[name] = round(float(width.group(1)) * dbu)
    return widths


def rule_widths(def_text):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", def_text, re.M | re.S)
    if section:
        for rule in re.finditer(r"^\s*-\s+(\S+)(.*?);", section.group(0), re.M | re.S):
            rules[rule.group(1)] = {layer: int(width) for layer, width in
                                    re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", rule.group(2))}
    return rules


def convert(entry, widths, rules):
    """The net's header and its wiring as special wiring; None when the net has no wiring."""
    head, _, routing = entry.partition("+ ROUTED")
    rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", head)
    rule = rules.get(rule.group(1), {}) if rule else {}
    head = re.sub(r"\s*\+\s+NONDEFAULTRULE\s+\S+", "", head).rstrip()
    if not routing:
        return head.rstrip(" ;\n") + " ;\n", 0
    shapes = []
    for part in re.split(r"\bNEW\b", routing.rstrip().rstrip(";")):
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        taper = "TAPER" in tokens
        width = widths[layer] if taper or layer not in rule else rule[layer]
        text = " ".join(tokens[1:]).replace("TAPER", "")
        points = []
        for match in POINT.finditer(text):
            x, y, ext = match.groups()
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y, ext))
        rest = POINT.sub(" ", text).split()
        if not points:
            fail(f"no point in '{part.strip()}'")
        if "RECT" in rest:
            numbers = [int(n) for n in re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)",
                                                  " ".join(tokens[1:])).groups()]
            x, y, _ = points[0]
            shapes.append(f"+ RECT {layer} ( {x + numbers[0]} {y + numbers[1]} ) ( {x + numbers[2]} {y + numbers[3]} )")
            continue
        vias = [token for token in rest if token not in ("RECT",)]
        if len(points) >= 2:
            out = []
            for x, y, ext in points:
                out.append(f"( {x} {y} {ext if ext is not None else width // 2} )")
            shapes.append(f"NEW {layer} {width} " + " ".join(out))
        if vias:
            x, y, _ = points[-1]
            shapes.append(f"NEW {layer} 0 ( {x} {y} ) {vias[-1]}")
        elif len(points) == 1:
            fail(f"a single point without a via: '{part.strip()}'")
    rects = [shape for shape in shapes if shape.startswith("+ RECT")]
    paths = [shape for shape in shapes if shape.startswith("NEW")]
    lines = [head]
    if paths:
        lines.append("      + ROUTED " + paths[0][4:])
        lines.extend("      " + path for path in paths[1:])
    lines.extend("      " + rect for rect in rects)
    return "\n".join(lines) + " ;\n", len(shapes)


def main():
    parser = argparse.ArgumentParser(description="Hold every net but the changed ones as special wiring.")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--changed", required=True, help="file with the names of the nets to route")
    parser.add_argument("--lef", required=True, help="technology LEF")
    args = parser.parse_args()

    changed = set(Path(args.changed).read_text().split())
    text = Path(args.def_in).read_text()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    widths = layer_widths(Path(args.lef).read_text(), dbu)
    rules = rule_widths(text)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", text, re.M | re.S)
    if not nets or not special:
        fail("no NETS or SPECIALNETS section")
    entries = re.split(r"(?m)^(?=    - )", nets.group(2))
    entries = [entry for entry in entries if entry.strip()]
    if len(entries) != int(nets.group(1)):
        fail(f"{len(entries)} nets read, {nets.group(1)} declared")
    kept, held, shapes = [], [], 0
    found = set()
    for entry in entries:
        name = entry.split()[1].replace("\\", "")
        if name in changed:
            if "+ ROUTED" in entry:
                fail(f"changed net {name} still has wires")
            kept.append(entry)
            found.add(name)
        else:
            converted, count = convert(entry, widths, rules)
            held.append("    " + converted.lstrip())
            shapes += count
    if found != changed:
        fail(f"changed nets missing from the DEF: {', '.join(sorted(changed - found)[:5])}")
    special_text = (f"SPECIALNETS {int(special.group(1)) + len(held)} ;\n" + special.group(2) + "".join(held) +
                    "END SPECIALNETS\n")
    nets_text = f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n"
    out = text[:special.start()] + special_text + text[special.end():nets.start()] + nets_text + text[nets.end():]
    Path(args.def_out).write_text(out)
    print(f"eco_hold_wires: {len(held)} nets held with {shapes} shapes, {len(kept)} nets left to route")


if __name__ == "__main__":
    main()
