#!/usr/bin/env python3
import re

from rewrite import arguments, fail, rewrite


def main():
    parser = arguments("Move a synchronizer's first stage of a DEF away from its second stage.")
    parser.add_argument("--cell", default=r"u_apb.u_core_reset_sync.meta$_DFF_P_", help="first stage to move")
    parser.add_argument("--shift", type=float, default=150.0, help="distance east in um")
    args = parser.parse_args()

    component = re.compile(r"^(\s*-\s+" + re.escape(args.cell) + r"\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$", re.S)
    units = []
    moved = []

    def edit(lines):
        for line in lines:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units.append(int(found.group(1)))
            match = component.match(line)
            if match:
                if not units:
                    fail("the DEF gives no units before its components")
                x = int(match.group(2)) + round(args.shift * units[0])
                moved.append(line)
                line = match.group(1) + str(x) + match.group(3)
            yield line

    rewrite(args.file, args.out, edit)
    if len(moved) != 1:
        fail(f"found {len(moved)} placed cells named {args.cell}, not one")
    print(f"move_sync_stage: {args.cell} moved {args.shift} um east")


if __name__ == "__main__":
    main()
