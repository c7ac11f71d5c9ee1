#!/usr/bin/env python3
import re

from rewrite import arguments, fail, rewrite


def main():
    parser = arguments("Set the resistance of the wire that reaches one clock pin in a SPEF, as a broken via would.")
    parser.add_argument("--pin", required=True, help="INSTANCE/PIN, without escapes or the suffix after a '$'")
    parser.add_argument("--ohms", type=float, required=True, help="new resistance of that wire")
    args = parser.parse_args()

    instance, _, pin = args.pin.rpartition("/")
    if not instance or not pin:
        fail(f"{args.pin} is not INSTANCE/PIN")
    mapped = re.compile(r"^\*(\d+)\s+(\S+)\s*$")
    resistor = re.compile(r"^(\d+\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*)$")
    changed = []

    def edit(lines):
        node = None
        section = None
        for line in lines:
            if re.match(r"\*[A-Z]", line):
                section = line.split()[0]
            if section == "*NAME_MAP" and (match := mapped.match(line)):
                name = match.group(2).replace("\\", "")
                if name == instance or name.startswith(instance + "$"):
                    if node:
                        fail(f"{instance} names more than one instance")
                    node = f"*{match.group(1)}:{pin}"
            elif section == "*RES" and node and (match := resistor.match(line)):
                if node in (match.group(2), match.group(4)):
                    changed.append(match.group(6))
                    line = f"{match.group(1)}{match.group(2)}{match.group(3)}{match.group(4)}{match.group(5)}{args.ohms:g}{match.group(7)}"
            yield line

    rewrite(args.file, args.out, edit)
    if not changed:
        fail(f"no resistor of the SPEF reaches {args.pin}")
    print(f"raise_clock_resistance: {len(changed)} resistor at {args.pin} set from {', '.join(changed)} to {args.ohms:g} ohm")


if __name__ == "__main__":
    main()
