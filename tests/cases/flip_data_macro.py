#!/usr/bin/env python3
import re

from rewrite import arguments, fail, rewrite

MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def main():
    parser = arguments("Mirror one data macro of a DEF about its vertical axis, so its pins face away from the channel.")
    parser.add_argument("--instance", default=r"g_bank\[2\].u_bank.u_data1.u_ram", help="component name as in the DEF")
    args = parser.parse_args()

    component = re.compile(r"^(\s*-\s+" + re.escape(args.instance) + r"\s+fakeram_256x128\s+\+\s+\w+\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)(\s*;.*)$", re.S)
    flipped = []

    def edit(lines):
        for line in lines:
            match = component.match(line)
            if match:
                orientation = match.group(2)
                if orientation not in MIRROR:
                    fail(f"{args.instance} is placed {orientation}, which has no mirror here")
                flipped.append((orientation, MIRROR[orientation]))
                line = match.group(1) + MIRROR[orientation] + match.group(3)
            yield line

    rewrite(args.file, args.out, edit)
    if len(flipped) != 1:
        fail(f"found {len(flipped)} placed components named {args.instance}, not one")
    print(f"flip_data_macro: {args.instance} turned from {flipped[0][0]} to {flipped[0][1]}")


if __name__ == "__main__":
    main()
