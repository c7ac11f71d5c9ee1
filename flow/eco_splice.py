#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# SPLICE
# The wires of the changed nets, routed in the scratch session, go into the edited layout in place of those nets'
# empty entries; every other line of the edited layout stays as it is.


def fail(message):
    print(f"eco_splice: FAIL {message}")
    sys.exit(1)


def nets_of(text, path):
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not section:
        fail(f"no NETS section in {path}")
    entries = [entry for entry in re.split(r"(?m)^(?=    - )", section.group(2)) if entry.strip()]
    return section, {entry.split()[1].replace("\\", ""): entry for entry in entries}, entries


def main():
    parser = argparse.ArgumentParser(description="Put the routed changed nets into the edited layout.")
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("out")
    parser.add_argument("--changed", required=True)
    args = parser.parse_args()

    changed = set(Path(args.changed).read_text().split())
    edited_text = Path(args.edited).read_text()
    routed_text = Path(args.routed).read_text()
    section, _, entries = nets_of(edited_text, args.edited)
    _, routed, _ = nets_of(routed_text, args.routed)
    if set(routed) != changed:
        fail(f"the routed layout has {len(routed)} regular nets, {len(changed)} changed")
    out, replaced, unrouted = [], 0, []
    for entry in entries:
        name = entry.split()[1].replace("\\", "")
        if name in changed:
            new = routed[name]
            if new.split("+")[0].split() != entry.split("+")[0].split():
                fail(f"net {name} has other pins in the routed layout")
            if "+ ROUTED" not in new and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", new.split("+")[0])) > 1:
                unrouted.append(name)
            out.append(new)
            replaced += 1
        else:
            out.append(entry)
    if unrouted:
        fail(f"{len(unrouted)} changed nets are not routed: {', '.join(unrouted[:5])}")
    text = edited_text[:section.start()] + f"NETS {len(entries)} ;\n" + "".join(out) + "END NETS\n" + \
        edited_text[section.end():]
    Path(args.out).write_text(text)
    print(f"eco_splice: {replaced} nets routed into {args.out}")


if __name__ == "__main__":
    main()
