#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT_PERCENT = 25.0

# Fill, tap and decap cells carry no logic, and counting them would dilute the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


def def_cells(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        return []
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def verilog_cells(text):
    text = re.sub(r"//.*?$|/\*.*?\*/", "", text, flags=re.M | re.S)
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        cells.append(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist or DEF.")
    parser.add_argument("design", help="a Verilog netlist or a DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest share in percent")
    args = parser.parse_args()

    path = Path(args.design)
    if not path.is_file():
        print(f"slvt_share: FAIL no file {path}")
        return 1
    text = path.read_text(errors="replace")
    is_def = path.suffix.lower() == ".def" or re.search(r"^COMPONENTS\s+\d+", text, re.M)
    cells = def_cells(text) if is_def else verilog_cells(text)

    flavours = {"R": 0, "L": 0, "SL": 0}
    for cell in cells:
        match = KIT_CELL.match(cell)
        if match and not PHYSICAL.match(match.group(1)):
            flavours[match.group(2)] += 1
    total = sum(flavours.values())
    if total == 0:
        print(f"slvt_share: FAIL no standard cells found in {path}")
        return 1

    share = 100.0 * flavours["SL"] / total
    print(f"slvt_share: {flavours['SL']} of {total} standard cells are SLVT ({share:.2f}%), "
          f"{flavours['L']} LVT, {flavours['R']} RVT, limit {args.limit:g}%")
    if share > args.limit:
        print("slvt_share: FAIL")
        return 1
    print("slvt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
