#!/usr/bin/env python3
import re

from rewrite import arguments, fail, rewrite


def main():
    parser = arguments("Move one placed cell of a DEF by one site along its row, as a layout edit beyond metal would.")
    parser.add_argument("--cell", default="remap37316", help="instance name as in the DEF")
    parser.add_argument("--step", type=int, default=54, help="distance in DEF units (one ASAP7 site is 54)")
    args = parser.parse_args()

    component = re.compile(r"^(\s*-\s+" + re.escape(args.cell) + r"\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(.*)$",
                           re.S)
    moved = []

    def edit(lines):
        for line in lines:
            if match := component.match(line):
                line = f"{match.group(1)}{int(match.group(2)) + args.step}{match.group(3)}"
                moved.append(args.cell)
            yield line

    rewrite(args.file, args.out, edit)
    if not moved:
        fail(f"no placed cell {args.cell}")
    print(f"move_base_cell: {args.cell} moved by {args.step} units")


if __name__ == "__main__":
    main()
