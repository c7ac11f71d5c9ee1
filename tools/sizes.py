#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

HEADINGS = ("EPOCHS", "cells", "flops", "logic cells", "buffers", "SLVT", "cell area um2", "with macros um2")


def count(folder):
    cells = flops = buffers = slvt = 0
    cell_area = total_area = 0.0
    for line in (folder / "cells.txt").read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if not match or match.group(3) == "cells":
            continue
        number, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
        total_area += area
        if "_ASAP7_" not in name:
            continue
        cells += number
        cell_area += area
        if name.startswith("DFF"):
            flops += number
        if name.startswith(("BUF", "HB", "INV")):
            buffers += number
        if name.endswith("_SL"):
            slvt += number
    epochs = re.search(r"epochs(\d+)$", folder.name)
    share = 100 * slvt / cells
    row = (epochs.group(1) if epochs else "default", f"{cells:,}", f"{flops:,}", f"{cells - flops:,}",
           f"{buffers:,}", f"{share:.1f}%", f"{cell_area:,.0f}", f"{total_area:,.0f}")
    return row, share


parser = argparse.ArgumentParser()
parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share of the cells, in percent")
parser.add_argument("folders", nargs="+", type=Path)
arguments = parser.parse_args()

results = [count(folder) for folder in arguments.folders]
rows = [HEADINGS] + [row for row, _ in results]
widths = [max(len(row[column]) for row in rows) for column in range(len(HEADINGS))]
rule = "  ".join("=" * width for width in widths)
print(rule)
for index, row in enumerate(rows):
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    if index == 0:
        print(rule)
print(rule)

over = [str(folder) for folder, (_, share) in zip(arguments.folders, results) if share > arguments.max_slvt]
if over:
    raise SystemExit(f"SLVT share over {arguments.max_slvt}% in {', '.join(over)}")
