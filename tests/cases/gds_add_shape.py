#!/usr/bin/env python3
from pathlib import Path

import klayout.db as db

from rewrite import arguments, fail

PREFIX = "spare_"


def main():
    parser = arguments("Add one box on one layer of a GDS over a spare cell, in the top cell.")
    parser.add_argument("--layer", default="7/0", help="layer/datatype of the box (default: the gate, 7/0)")
    parser.add_argument("--instance", help="instance to cover (default: the first spare cell by name)")
    args = parser.parse_args()
    if not args.out:
        fail("give --out, a GDS is not damaged in place")
    layer, datatype = (int(part) for part in args.layer.split("/"))

    layout = db.Layout()
    layout.read(args.file)
    top = layout.top_cell()
    chosen = None
    for instance in top.each_inst():
        name = instance.property(1)
        if not isinstance(name, str) or not name.startswith(args.instance or PREFIX):
            continue
        if args.instance and name != args.instance:
            continue
        if chosen is None or name < chosen[0]:
            chosen = (name, instance.bbox())
    if chosen is None:
        fail(f"found no instance {args.instance or PREFIX + '*'} in {args.file}")

    # A gate-wide box in the middle of the cell, as a changed mask would show it.
    name, box = chosen
    centre = box.center()
    top.shapes(layout.layer(layer, datatype)).insert(db.Box(centre.x - 40, box.bottom, centre.x + 40, box.top))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.out)
    print(f"gds_add_shape: one box on {layer}/{datatype} over {name} at {box}")


if __name__ == "__main__":
    main()
