#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SLICE_WEST = [2.16, 119.47, 236.77, 354.08]
SLICE_WIDTH = 90.88
STRIP_SOUTH = 143.40  # top of the data row and its halo


def area_of(x, y):
    if y >= STRIP_SOUTH:
        return "north strip"
    for bank, west in enumerate(SLICE_WEST):
        if west <= x <= west + SLICE_WIDTH:
            return f"bank {bank} slice"
    return "gap between slices"


def main():
    parser = argparse.ArgumentParser(description="The spare clusters of a DEF as a table: centre, area and cells.")
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True, help="the run that made the DEF, named in the table's title")
    args = parser.parse_args()

    places = collections.defaultdict(list)
    units = None
    in_components = False
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- spare_(\d+)_\S+ \S+ .*\( (-?\d+) (-?\d+) \)", line)
            if match:
                places[int(match.group(1))].append((int(match.group(2)), int(match.group(3))))
    if not units or not places:
        sys.exit(f"spare table: no units or no spare cells in {args.def_file}")

    count = collections.Counter()
    rows = []
    for cluster in sorted(places):
        cells = places[cluster]
        x = sum(p[0] for p in cells) / len(cells) / units
        y = sum(p[1] for p in cells) / len(cells) / units
        count[area_of(x, y)] += 1
        rows.append((cluster, x, y, area_of(x, y), len(cells)))

    print(f"Spare clusters of run {args.run}, written by flow/spare_table.py from its final DEF.")
    print()
    print("=======  =========  =========  ===================  =====")
    print("Cluster  x (um)     y (um)     Area                 Cells")
    print("=======  =========  =========  ===================  =====")
    for cluster, x, y, area, cells in rows:
        print(f"{cluster:<7d}  {x:<9.1f}  {y:<9.1f}  {area:<19}  {cells}")
    print("=======  =========  =========  ===================  =====")
    print()
    print(", ".join(f"{area} {n}" for area, n in sorted(count.items())))


if __name__ == "__main__":
    main()
