#!/usr/bin/env python3
import argparse
import sys


def read_points(path):
    points = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            try:
                points.append(tuple(float(word) for word in words[-2:]) if len(words) == 2 else (words[0], float(words[1]), float(words[2])))
            except ValueError:
                sys.exit(f"spare clusters: cannot read line {number} of {path}: {line.strip()}")
    return points


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# FARTHEST FIRST
# Each new centre goes on the register farthest from every centre so far, until there are count centres or every
# register lies within the aim.
def farthest_first(registers, count=None, aim=None):
    first = min(registers, key=lambda point: (point[0] + point[1], point[0]))
    centres = [first]
    nearest = [distance(point, first) for point in registers]
    while count is None or len(centres) < count:
        index = max(range(len(registers)), key=nearest.__getitem__)
        if aim is not None and nearest[index] <= aim:
            break
        centres.append(registers[index])
        for other, point in enumerate(registers):
            d = distance(point, registers[index])
            if d < nearest[other]:
                nearest[other] = d
    return centres


# MINIMAX REFINEMENT
# A Manhattan ball is a square in (x + y, x - y), so the smallest ball around a group of registers is centred in
# that square's bounding box. The centre then moves to the member nearest to it, which stands where cells can go.
def refine(registers, centres, rounds=12):
    for _ in range(rounds):
        groups = [[] for _ in centres]
        for point in registers:
            groups[min(range(len(centres)), key=lambda c: distance(point, centres[c]))].append(point)
        moved = []
        for centre, members in zip(centres, groups):
            if not members:
                continue
            u = [x + y for x, y in members]
            v = [x - y for x, y in members]
            uc = (min(u) + max(u)) / 2
            vc = (min(v) + max(v)) / 2
            ideal = ((uc + vc) / 2, (uc - vc) / 2)
            moved.append(min(members, key=lambda point: distance(point, ideal)))
        if moved == centres:
            break
        centres = moved
    return centres


def radius(registers, centres):
    return max(min(distance(point, centre) for centre in centres) for point in registers)


# FEWEST CENTRES
# The farthest-first count is an upper bound. Fewer centres are tried, each seeded farthest first and refined, and
# the smallest count that keeps every register within the aim is taken.
def choose(registers, aim):
    best = farthest_first(registers, aim=aim)
    low, high = max(1, len(best) // 2), len(best) - 1
    while low <= high:
        count = (low + high) // 2
        centres = refine(registers, farthest_first(registers, count=count))
        if radius(registers, centres) <= aim:
            best = centres
            high = count - 1
        else:
            low = count + 1
    return best


def main():
    parser = argparse.ArgumentParser(description="Centres of spare cell clusters over the registers.")
    parser.add_argument("--registers", required=True, help="one register a line: x y in um")
    parser.add_argument("--spares", help="spares placed so far, one a line: kind x y in um")
    parser.add_argument("--kinds", nargs="+", required=True)
    parser.add_argument("--aim", type=float, required=True, help="um from every register to a spare of each kind")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = read_points(args.registers)
    if not registers:
        sys.exit("spare clusters: no registers")
    spares = read_points(args.spares) if args.spares else []

    # Registers that lack a spare of some kind within the aim get clusters of their own.
    open_registers = registers
    if spares:
        by_kind = {kind: [(x, y) for name, x, y in spares if name == kind] for kind in args.kinds}
        open_registers = []
        for point in registers:
            if any(not places or min(distance(point, place) for place in places) > args.aim for places in by_kind.values()):
                open_registers.append(point)

    centres = choose(open_registers, args.aim) if open_registers else []
    with open(args.out, "w") as out:
        for x, y in centres:
            out.write(f"{x:.3f} {y:.3f}\n")
    worst = radius(open_registers, centres) if open_registers else 0.0
    print(f"spare clusters: {len(registers)} registers, {len(open_registers)} without every kind within {args.aim:.1f} um, "
          f"{len(centres)} new centres, farthest register {worst:.1f} um from a centre")


if __name__ == "__main__":
    main()
