#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

DEFAULT_TECH = "/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyt"
SOURCE = re.compile(r"^(\d+)/(\d+)")
LEFDEF_ENTRY = re.compile(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'")
INTERCONNECT = re.compile(r"^(M[1-9]|V[1-9])$")
ANNOTATION = {"TEXT", "DIE", "DIEAREA"}
SHOWN = 10


# LAYER NAMES
# Names come from the kit's layer properties, with the DEF reader's layer map of the technology for the layers that
# the properties leave unnamed (the die area of the DEF).
def layer_names(tech_path):
    names = {}
    tech = ElementTree.parse(tech_path).getroot()
    properties_file = tech.findtext("layer-properties_file")
    if properties_file:
        properties_path = Path(tech_path).parent / properties_file
        for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
            source = SOURCE.match(entry.findtext("source") or "")
            label = (entry.findtext("name") or "").strip()
            if not source or not label:
                continue
            words = re.sub(r"^\d+\s*/\s*\d+\s*", "", label).split()
            if words and words[-1].lower() == "drawing":
                words = words[:-1]
            if words:
                names[(int(source.group(1)), int(source.group(2)))] = " ".join(words)
    for layer_map in tech.iter("layer-map"):
        for name, layer, datatype in LEFDEF_ENTRY.findall(layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name.replace(".", " "))
    return names


# Interconnect is M1 to M9 and V1 to V9, with their pins and labels. The die area and text layers are annotation.
# Every other layer, named or not, is base: the wells, fins, gate, gate cut, active, selects, threshold implants,
# cell boundary, and the local interconnect (LISD, LIG) with V0. The router never draws below M1 and those three
# are drawn only inside the kit's cells, ahead of the metal stack, so a change to any of them is no metal-only change.
def layer_class(key, names):
    first = names.get(key, "").split(" ")[0]
    if INTERCONNECT.match(first):
        return "metal"
    if first.upper() in ANNOTATION:
        return "annotation"
    return "base"


# SHAPE RECORDS
# Each cell is read as a multiset of shape records per layer and a multiset of instances, so that the order in which
# the writer put them is of no account. Boxes are kept as their corners, other shapes by their text form.
def instance_key(instance, names):
    if instance.is_complex():
        place = str(instance.cplx_trans)
    else:
        trans = instance.trans
        place = (trans.disp.x, trans.disp.y, trans.rot, trans.is_mirror())
    size = 1
    if instance.is_regular_array():
        place = (place, instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
        size = instance.na * instance.nb
    return names[instance.cell_index], place, size


def read_records(path, top_name):
    start = time.monotonic()
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise SystemExit(f"{path} has no cell {top_name}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            raise SystemExit(f"{path} has {len(tops)} top cells, so give --top")
        top = tops[0]
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    layers = {index: (info.layer, info.datatype) for index in layout.layer_indexes()
              for info in [layout.get_info(index)]}

    cells = {}
    order = []
    for index in top.called_cells() + [top.cell_index()]:
        cell = layout.cell(index)
        records = {}
        for layer_index, key in layers.items():
            shapes = cell.shapes(layer_index)
            if shapes.is_empty():
                continue
            counter = Counter()
            for shape in shapes.each():
                if shape.is_box():
                    box = shape.box
                    counter[(box.left, box.bottom, box.right, box.top)] += 1
                else:
                    counter[str(shape)] += 1
            records[key] = counter
        instances = Counter(instance_key(instance, names) for instance in cell.each_inst())
        cells[cell.name] = {"records": records, "instances": instances}
    for index in layout.each_cell_top_down():
        if names[index] in cells:
            order.append(names[index])
    return {"top": top.name, "cells": cells, "order": order, "seconds": time.monotonic() - start}


# FLATTENED COUNTS
# A cell's multiplicity is the number of its placements in the flattened top. The common multiplicity counts only
# the placements reached through instances that both files hold at the same place, and a flattened shape is common
# when it is a common record of a cell at a common placement.
def multiplicities(order, top, instances_of):
    counts = Counter({top: 1})
    for name in order:
        if counts[name]:
            for (child, _, size), number in instances_of(name).items():
                counts[child] += counts[name] * number * size
    return counts


def compare(old, new):
    old_cells, new_cells = old["cells"], new["cells"]
    old_counts = multiplicities(old["order"], old["top"], lambda name: old_cells[name]["instances"])
    new_counts = multiplicities(new["order"], new["top"], lambda name: new_cells[name]["instances"])
    shared = [name for name in old["order"] if name in new_cells]

    def common_instances(name):
        return old_cells[name]["instances"] & new_cells[name]["instances"]

    common_counts = multiplicities(shared, old["top"], common_instances) if old["top"] == new["top"] else Counter()

    rows = {}
    for side, cells, counts in (("old", old_cells, old_counts), ("new", new_cells, new_counts)):
        for name, cell in cells.items():
            for key, records in cell["records"].items():
                row = rows.setdefault(key, {"old": 0, "new": 0, "common": 0, "records": 0})
                row[side] += counts[name] * sum(records.values())
    for name in set(old_cells) | set(new_cells):
        old_records = old_cells.get(name, {}).get("records", {})
        new_records = new_cells.get(name, {}).get("records", {})
        for key in set(old_records) | set(new_records):
            before, after = old_records.get(key, Counter()), new_records.get(key, Counter())
            both = before & after
            rows[key]["common"] += common_counts[name] * sum(both.values())
            rows[key]["records"] += sum((before - after).values()) + sum((after - before).values())
    for row in rows.values():
        row["differ"] = row["old"] + row["new"] - 2 * row["common"]

    changed_instances = {}
    for name in set(old_cells) | set(new_cells):
        before = old_cells.get(name, {}).get("instances", Counter())
        after = new_cells.get(name, {}).get("instances", Counter())
        removed, added = before - after, after - before
        if removed or added:
            changed_instances[name] = (removed, added)
    return rows, changed_instances


def frozen_keys(words, keys, names):
    chosen = set()
    unknown = []
    for word in words:
        match = SOURCE.match(word)
        if match and word == match.group(0):
            found = {(int(match.group(1)), int(match.group(2)))}
        else:
            numbers = {key[0] for key, name in names.items() if name.split(" ")[0].lower() == word.lower()}
            found = {key for key in set(keys) | set(names) if key[0] in numbers}
        if not found:
            unknown.append(word)
        chosen |= found
    return chosen, unknown


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("old", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--tech", default=None, help="KLayout technology of the kit, for the layer names "
                        "(default: the platform's asap7.lyt)")
    parser.add_argument("--frozen", nargs="*", default=[], metavar="LAYER",
                        help="layers that must not differ besides the base layers, by name (M1, V1) or as L/D")
    parser.add_argument("--top", help="top cell (default: the one top cell of each file)")
    parser.add_argument("--out", required=True, help="table of the layers")
    args = parser.parse_args()
    start = time.monotonic()

    for path in (args.old, args.new):
        if not Path(path).is_file():
            print(f"FAIL: no file {path}")
            print("gds layers: FAIL (missing input)")
            return 1
    tech = args.tech
    if tech is None:
        platform = os.environ.get("PLATFORM_DIR")
        tech = f"{platform}/KLayout/asap7.lyt" if platform else DEFAULT_TECH
    names = layer_names(tech)

    # The two files are read side by side, one process each.
    with ProcessPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(read_records, path, args.top) for path in (args.old, args.new)]
        old, new = (job.result() for job in jobs)
    read_seconds = time.monotonic() - start
    if old["top"] != new["top"]:
        print(f"FAIL: the top cells differ, {old['top']} and {new['top']}")
    rows, changed_instances = compare(old, new)

    frozen, unknown = frozen_keys(args.frozen, rows, names)
    for word in unknown:
        print(f"FAIL: --frozen {word} names no layer of the kit or of the files")

    lines = [f"# {args.old} against {args.new}",
             "# shapes are flattened counts, a shape differs when it is in one file and not the other",
             f"{'layer':8} {'name':14} {'class':10} {'old':>11} {'new':>11} {'differ':>10} {'records':>8}"]
    failures = []
    shown = lines[2:3]
    for key in sorted(rows):
        row = rows[key]
        role = layer_class(key, names)
        if key in frozen and role != "base":
            role = "frozen"
        name = names.get(key, "unnamed")
        lines.append(f"{key[0]:>3}/{key[1]:<4} {name[:14]:14} {role:10} {row['old']:11d} {row['new']:11d} "
                     f"{row['differ']:10d} {row['records']:8d}")
        if row["differ"]:
            shown.append(lines[-1])
        if row["differ"] and role in ("base", "frozen"):
            failures.append(f"{role} layer {key[0]}/{key[1]} {name}: {row['differ']} shapes differ "
                            f"({row['old']} old, {row['new']} new)")
    lines.append("# instances changed (removed, added) by parent cell")
    for parent, (removed, added) in sorted(changed_instances.items()):
        lines.append(f"{parent}: {sum(removed.values())} instances removed, {sum(added.values())} added")
        gone = Counter(child for child, _, _ in removed.elements())
        came = Counter(child for child, _, _ in added.elements())
        for child in sorted(set(gone) | set(came)):
            lines.append(f"  {child}: {gone[child]} removed, {came[child]} added")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")

    differing = [key for key, row in rows.items() if row["differ"]]
    print("\n".join(shown))
    elapsed = time.monotonic() - start
    print(f"read {old['seconds']:.1f} s and {new['seconds']:.1f} s in parallel ({read_seconds:.1f} s), "
          f"{len(rows)} layers, {len(differing)} differ, table in {args.out}")
    for message in failures[:SHOWN]:
        print(f"FAIL: {message}")
    if len(failures) > SHOWN:
        print(f"FAIL: {len(failures) - SHOWN} more layers differ")
    if failures or unknown or old["top"] != new["top"]:
        print(f"gds layers: FAIL ({len(failures)} base or frozen layers differ; {elapsed:.1f} s)")
        return 1
    frozen_note = f" and {len(frozen & set(rows))} frozen layers" if frozen else ""
    print(f"gds layers: PASS (base layers{frozen_note} unchanged, {len(differing)} other layers differ; "
          f"{elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
