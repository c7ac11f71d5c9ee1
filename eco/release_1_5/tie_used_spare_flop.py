#!/usr/bin/env python3
import re

from rewrite import arguments, fail, rewrite


def main():
    parser = arguments("Put the D pin of a used spare flop back on its cluster's low tie net in a DEF, so that an "
                       "unused spare flop stands in a scan chain.")
    parser.add_argument("--flop", default="spare_26_flop_1")
    args = parser.parse_args()

    cluster = re.match(r"(spare_\d+)_flop_\d+$", args.flop)
    if not cluster:
        fail(f"{args.flop} is not a spare flop")
    tie = f"{cluster.group(1)}_low"
    pin = re.compile(r"\(\s*" + re.escape(args.flop) + r"\s+D\s*\)\s?")
    moved = []

    def edit(lines):
        inside = False
        for line in lines:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and pin.search(line):
                line = pin.sub("", line)
                moved.append("off")
            if inside and re.match(r"^\s*-\s+" + re.escape(tie) + r"\s", line):
                line = line.rstrip("\n") + f" ( {args.flop} D )\n"
                moved.append("on")
            yield line

    rewrite(args.file, args.out, edit)
    if sorted(moved) != ["off", "on"]:
        fail(f"{args.flop} D or the net {tie} not found")
    print(f"tie_used_spare_flop: {args.flop} D back on {tie}")


if __name__ == "__main__":
    main()
