#!/usr/bin/env python3
import re

from rewrite import arguments, fail, rewrite


def main():
    parser = arguments("Move every register of one bank of a DEF a slice width west, out of the bank's own slice.")
    parser.add_argument("--bank", type=int, default=3, help="bank whose registers move")
    parser.add_argument("--shift", type=float, default=110.7, help="distance west in um")
    args = parser.parse_args()

    component = re.compile(r"^(\s*-\s+g_bank\\\[" + str(args.bank) + r"\\\]\.\S+\s+(?:DFF|SDF|ASYNC_DFF)\S*\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$", re.S)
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
                x = max(0, int(match.group(2)) - round(args.shift * units[0]))
                moved.append(line)
                line = match.group(1) + str(x) + match.group(3)
            yield line

    rewrite(args.file, args.out, edit)
    if not moved:
        fail(f"found no placed register of bank {args.bank}")
    print(f"move_bank_registers: {len(moved)} registers of bank {args.bank} moved {args.shift} um west")


if __name__ == "__main__":
    main()
