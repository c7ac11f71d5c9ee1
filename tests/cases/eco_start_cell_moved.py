#!/usr/bin/env python3
import re

from rewrite import arguments, fail, rewrite


def main():
    parser = arguments("Leave one start cell unplaced at the origin in an ECO cell list, so that legalization gives it "
                       "a new site.")
    parser.add_argument("--instance", help="start cell, without escapes (default: the first rewired cell)")
    args = parser.parse_args()

    entry = re.compile(r"^\s*\[list \{([^}]+)\} \S+ \[list ")
    lists = []
    rewired = []
    chosen = []

    def edit(lines):
        for line in lines:
            if line.startswith("set eco_"):
                lists.append(line.split()[1])
            elif lists and lists[-1] == "eco_rewired" and (match := entry.match(line)):
                rewired.append(match.group(1))
            yield line
        name = args.instance or next(iter(rewired), None)
        if not name:
            fail("the cell list rewires no start cell, so give --instance")
        chosen.append(name)

        # The stage sources the list before it records the start places, so the cell is recorded at the origin,
        # and the lock passes it over because it is not PLACED.
        yield f"set unplaced [[ord::get_db_block] findInst {{{name}}}]\n"
        yield "$unplaced setLocation 0 0\n"
        yield "$unplaced setPlacementStatus UNPLACED\n"

    rewrite(args.file, args.out, edit)
    if len(lists) != 6:
        fail(f"found {len(lists)} lists of an ECO cell list, not six")
    print(f"eco_start_cell_moved: {chosen[0]} left unplaced at (0, 0)")


if __name__ == "__main__":
    main()
