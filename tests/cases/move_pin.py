#!/usr/bin/env python3
import re

from rewrite import arguments, fail, rewrite


def main():
    parser = arguments("Move one pin of a DEF along its edge by one routing track of its layer.")
    parser.add_argument("--pin", default="wr_addr[0]", help="pin name as in the DEF")
    args = parser.parse_args()

    die = re.compile(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
    tracks = re.compile(r"^\s*TRACKS\s+([XY])\s+-?\d+\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;")
    start = re.compile(r"^\s*-\s+" + re.escape(args.pin) + r"\s+\+\s+NET\b")
    layer_of = re.compile(r"\+\s+LAYER\s+(\S+)")
    place = re.compile(r"^(.*\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\).*)$", re.S)
    steps = {}
    moved = []

    def edit(lines):
        outline = None
        inside = False
        layer = None
        for line in lines:
            if match := die.match(line):
                outline = [int(value) for value in match.groups()]
            elif match := tracks.match(line):
                steps.setdefault((match.group(3), match.group(1)), int(match.group(2)))
            elif start.match(line):
                inside = True
            if inside:
                if match := layer_of.search(line):
                    layer = match.group(1)
                if match := place.match(line):
                    if outline is None or layer is None:
                        fail(f"{args.pin} is placed before the DIEAREA or its layer is known")
                    x, y = int(match.group(2)), int(match.group(4))
                    x0, y0, x1, y1 = outline
                    distances = {"north": y1 - y, "south": y - y0, "west": x - x0, "east": x1 - x}
                    edge = min(distances, key=distances.get)

                    # North and south pins sit on vertical tracks, west and east pins on horizontal ones.
                    axis = "X" if edge in ("north", "south") else "Y"
                    if (layer, axis) not in steps:
                        fail(f"no TRACKS {axis} for {layer} ahead of the pins")
                    step = steps[(layer, axis)]
                    new = (x + step, y) if axis == "X" else (x, y + step)
                    moved.append((edge, layer, step, (x, y), new))
                    line = f"{match.group(1)}{new[0]}{match.group(3)}{new[1]}{match.group(5)}"
                if ";" in line:
                    inside = False
            yield line

    rewrite(args.file, args.out, edit)
    if len(moved) != 1:
        fail(f"found {len(moved)} placed pins named {args.pin}, not one")
    edge, layer, step, old, new = moved[0]
    print(f"move_pin: {args.pin} on the {edge} edge ({layer}) moved by one track of {step} units, "
          f"from ( {old[0]} {old[1]} ) to ( {new[0]} {new[1]} )")


if __name__ == "__main__":
    main()
