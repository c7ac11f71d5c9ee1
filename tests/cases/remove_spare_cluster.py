#!/usr/bin/env python3
import re
from collections import defaultdict

from rewrite import arguments, fail, rewrite

SPARE_CELL = re.compile(r"^spare_(\d+)_([a-z0-9]+)_\d+$")
REGISTER_MASTER = re.compile(r"^(SDF|DFF)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
HEADER = re.compile(r"^(\s*)(COMPONENTS|NETS)(\s+)(\d+)(\s*;.*)$", re.S)

# Places are the cells' corners, not their centres. The largest cell among registers and spares is 1.35 um wide, so
# a register counts as left beyond the reach only when it is this much farther out.
MARGIN_UM = 2.0


def read_places(path):
    scale = None
    spares = defaultdict(list)
    registers = []
    with open(path, errors="surrogateescape") as lines:
        section = None
        for line in lines:
            if scale is None and (match := UNITS.match(line)):
                scale = int(match.group(1))
            if line.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif line.startswith("END COMPONENTS"):
                break
            elif section and (match := COMPONENT.match(line)):
                name, master = match.group(1), match.group(2)
                point = (int(match.group(3)), int(match.group(4)))
                if (cell := SPARE_CELL.match(name)):
                    spares[cell.group(2)].append((int(cell.group(1)), *point))
                elif REGISTER_MASTER.match(master) and not name.startswith("spare_"):
                    registers.append(point)
    if scale is None:
        fail("the DEF has no UNITS line")
    return scale, spares, registers


# A register depends on a cluster for a kind where every spare of that kind within the reach and margin belongs to
# that cluster. The cluster with the most dependent registers is removed.
def choose_cluster(scale, spares, registers, reach):
    limit = (reach + MARGIN_UM) * scale
    dependents = defaultdict(set)
    for places in spares.values():
        buckets = defaultdict(list)
        for cluster, x, y in places:
            buckets[(int(x // limit), int(y // limit))].append((cluster, x, y))
        for index, (x, y) in enumerate(registers):
            column, row = int(x // limit), int(y // limit)
            near = {cluster for i in (-1, 0, 1) for j in (-1, 0, 1)
                    for cluster, sx, sy in buckets.get((column + i, row + j), ())
                    if abs(sx - x) + abs(sy - y) <= limit}
            if len(near) == 1:
                dependents[near.pop()].add(index)
    if not dependents:
        fail(f"no cluster is the only one within {reach + MARGIN_UM:g} um of a register, so give --cluster")
    cluster = max(sorted(dependents), key=lambda cluster: len(dependents[cluster]))
    return cluster, len(dependents[cluster])


def main():
    parser = arguments("Remove one spare cluster from a DEF: its cells, their connections on every net, and its tie "
                       "nets.")
    parser.add_argument("--cluster", type=int, help="cluster number (default: the one that leaves the most "
                        "registers beyond the reach)")
    parser.add_argument("--reach", type=float, default=40.0, help="um, Manhattan")
    args = parser.parse_args()

    scale, spares, registers = read_places(args.file)
    if not spares or not registers:
        fail(f"the DEF holds {sum(map(len, spares.values()))} spares and {len(registers)} registers")
    clusters = {cluster for places in spares.values() for cluster, _, _ in places}
    if args.cluster is None:
        cluster, count = choose_cluster(scale, spares, registers, args.reach)
        reason = f"{count} registers have no other spare of some kind within {args.reach + MARGIN_UM:g} um"
    elif args.cluster in clusters:
        cluster = args.cluster
        reason = "chosen by --cluster"
    else:
        fail(f"the DEF has no cluster {args.cluster}")
    prefix = f"spare_{cluster}_"
    connection = re.compile(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)\s?")
    tie_nets = {f"{prefix}low", f"{prefix}high"}

    # The counts in the section headers are fixed in a first pass, so that the damaged DEF still reads.
    removed = {"COMPONENTS": 0, "NETS": 0}
    with open(args.file, errors="surrogateescape") as lines:
        section = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in removed:
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section and words[0] == "-" and len(words) > 1:
                name = words[1]
                if (section == "COMPONENTS" and name.startswith(prefix)) or (section == "NETS" and name in tie_nets):
                    removed[section] += 1
    counts = {"connections": 0}

    def edit(lines):
        section = None
        dropping = False
        for line in lines:
            words = line.split()
            if dropping:
                dropping = ";" not in words
                continue
            if words and (match := HEADER.match(line)):
                section = match.group(2)
                count = int(match.group(4)) - removed[section]
                line = f"{match.group(1)}{section}{match.group(3)}{count}{match.group(5)}"
            elif words and words[0] == "END":
                section = None
            elif section and words[:1] == ["-"] and len(words) > 1:
                name = words[1]
                if (section == "COMPONENTS" and name.startswith(prefix)) or (section == "NETS" and name in tie_nets):
                    dropping = ";" not in words
                    continue
            if section == "NETS" and prefix in line:
                line, found = connection.subn("", line)
                counts["connections"] += found
            yield line

    rewrite(args.file, args.out, edit)
    cells = sum(1 for places in spares.values() for place in places if place[0] == cluster)
    if removed["COMPONENTS"] < cells or removed["NETS"] != 2:
        fail(f"removed {removed['COMPONENTS']} components and {removed['NETS']} tie nets of cluster {cluster}")
    print(f"remove_spare_cluster: cluster {cluster} removed ({reason}): {removed['COMPONENTS']} components, "
          f"{removed['NETS']} tie nets and {counts['connections']} connections on other nets")


if __name__ == "__main__":
    main()
