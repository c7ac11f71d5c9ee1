#!/usr/bin/env python3
import re

from rewrite import arguments, fail, rewrite


def main():
    parser = arguments("Move one macro of a DEF half an M4 track down, so that its pins fall between the tracks.")
    parser.add_argument("--instance", default=r"g_bank\[2\].u_bank.u_tag.u_ram", help="component name as in the DEF")
    parser.add_argument("--shift", type=int, default=24, help="distance down in DEF units")
    args = parser.parse_args()

    component = re.compile(r"^(\s*-\s+" + re.escape(args.instance) + r"\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+)(-?\d+)(\s*\).*)$", re.S)
    moved = []

    def edit(lines):
        for line in lines:
            match = component.match(line)
            if match:
                y = int(match.group(2))
                moved.append(y)
                line = match.group(1) + str(y - args.shift) + match.group(3)
            yield line

    rewrite(args.file, args.out, edit)
    if len(moved) != 1:
        fail(f"found {len(moved)} placed components named {args.instance}, not one")
    print(f"shift_macro: {args.instance} moved from y {moved[0]} to {moved[0] - args.shift}")


if __name__ == "__main__":
    main()
