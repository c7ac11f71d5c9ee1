#!/usr/bin/env python3
from netlist import connection, insert, instance_header
from rewrite import arguments, fail, rewrite

INVERTER = "INVx1_ASAP7_75t_L"
HOLD = "test_fault_hold"


def pins(lines, header, pin):
    """Nets on one pin of an instance, and the line numbers where they stand."""
    found = []
    inside = False
    for number, line in enumerate(lines):
        if header.match(line):
            inside = True
        if inside:
            if (match := pin.search(line)):
                found.append((number, match.group(2)))
            if ");" in line:
                inside = False
    return found


def main():
    parser = arguments("Make one flop load its own value, so that it keeps its power-up state through reset.")
    parser.add_argument("--instance", default="u_drain.dr_valid", help="flop with a QN output, without escapes")
    args = parser.parse_args()

    header = instance_header(args.instance)
    data = connection("D")
    with open(args.file, errors="surrogateescape") as lines:
        outputs = pins(lines, header, connection("QN"))
    with open(args.file, errors="surrogateescape") as lines:
        inputs = pins(lines, header, data)
    if len(outputs) != 1 or not outputs[0][1] or len(inputs) != 1:
        fail(f"{args.instance} has {len(outputs)} QN and {len(inputs)} D connections, not one each")
    line_of_data, old_data = inputs[0]
    output = outputs[0][1]
    inverter = f" {INVERTER} {HOLD} (.A({output}),\n    .Y({HOLD}_d));\n"

    def edit(lines):
        for number, line in enumerate(lines):
            if number == line_of_data:
                line = data.sub(f".D({HOLD}_d)", line)
            yield line

    rewrite(args.file, args.out, lambda lines: insert(edit(lines), [f"{HOLD}_d"], [inverter]))
    print(f"hold_register: D of {args.instance} moved from {old_data} to the inverse of its QN {output}")


if __name__ == "__main__":
    main()
