#!/usr/bin/env python3
import re

from rewrite import arguments, rewrite

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = arguments("Move every third LVT logic cell of a netlist to its SLVT twin.")
    parser.add_argument("--every", type=int, default=3, help="swap one LVT cell in this many")
    args = parser.parse_args()

    cell = re.compile(r"^(\s*)(\w+)_ASAP7_75t_L(\s+\S+\s*\()")
    counts = {"seen": 0, "swapped": 0}

    def edit(lines):
        for line in lines:
            match = cell.match(line)
            if match and not PHYSICAL.match(match.group(2)):
                if counts["seen"] % args.every == 0:
                    line = cell.sub(r"\1\2_ASAP7_75t_SL\3", line, count=1)
                    counts["swapped"] += 1
                counts["seen"] += 1
            yield line

    rewrite(args.file, args.out, edit)
    print(f"swap_to_slvt: {counts['swapped']} of {counts['seen']} LVT logic cells moved to SLVT")


if __name__ == "__main__":
    main()
