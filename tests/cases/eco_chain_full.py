#!/usr/bin/env python3
import re

from rewrite import arguments, fail, rewrite


def main():
    parser = arguments("Fill one chain of a scan chain report to the chain limit, so that a new register on it is one "
                       "flop too many.")
    parser.add_argument("--chain", type=int, default=49, help="chain that the new register joins")
    parser.add_argument("--flops", type=int, default=450, help="new length of that chain")
    args = parser.parse_args()

    row = re.compile(r"^(\d+)(\s+\S+\s+)(\d+)(\s.*)$", re.S)
    changed = []

    def edit(lines):
        for line in lines:
            match = row.match(line)
            if match and int(match.group(1)) == args.chain:
                changed.append(int(match.group(3)))
                count = str(args.flops).rjust(len(match.group(3)))
                line = f"{match.group(1)}{match.group(2)}{count}{match.group(4)}"
            yield line

    rewrite(args.file, args.out, edit)
    if len(changed) != 1:
        fail(f"found {len(changed)} rows of chain {args.chain}, not one")
    print(f"eco_chain_full: chain {args.chain} raised from {changed[0]} to {args.flops} flops")


if __name__ == "__main__":
    main()
