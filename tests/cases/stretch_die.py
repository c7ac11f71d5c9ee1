#!/usr/bin/env python3
import re

from rewrite import arguments, fail, rewrite


def main():
    parser = arguments("Give a DEF a taller die, so that the outline is no longer 2:1.")
    parser.add_argument("--height", type=float, default=245.88, help="new die height in um")
    args = parser.parse_args()

    units = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
    die = re.compile(r"^(\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+)(-?\d+)(\s*\)\s*;.*)$", re.S)
    changed = []

    def edit(lines):
        scale = None
        for line in lines:
            if scale is None and (match := units.match(line)):
                scale = int(match.group(1))
            match = die.match(line)
            if match:
                if scale is None:
                    fail("DIEAREA comes before UNITS")
                top = int(match.group(3)) + round(args.height * scale)
                changed.append((int(match.group(5)) / scale, top / scale))
                line = f"{match.group(1)}{top}{match.group(6)}"
            yield line

    rewrite(args.file, args.out, edit)
    if len(changed) != 1:
        fail(f"found {len(changed)} rectangular DIEAREA lines, not one")
    print(f"stretch_die: die top moved from {changed[0][0]:.2f} to {changed[0][1]:.2f} um")


if __name__ == "__main__":
    main()
