#!/usr/bin/env python3
import re

from netlist import insert
from rewrite import arguments, fail, rewrite

FLOP = "DFFHQNx1_ASAP7_75t_L"
GATE = "AND2x2_ASAP7_75t_L"
RESPONSE = ["lk_rsp_valid", "lk_rsp_hit"] + [f"lk_rsp_data[{bit}]" for bit in range(512)] + \
    [f"lk_rsp_mask[{bit}]" for bit in range(64)]


def wire(port, stage):
    return "test_fault_" + re.sub(r"\W", "_", port).strip("_") + "_" + stage


def main():
    parser = arguments("Put two more register stages on every lookup response output, two cycles of latency.")
    parser.add_argument("--clock", default="clk", help="net that clocks the added registers")
    parser.add_argument("--reset", default="rst_n", help="low-active reset net that clears the added stages")
    args = parser.parse_args()

    # Only pin connections are moved. The port list, the declarations and the names of the port registers
    # also hold the port names and stay as they are.
    connection = re.compile(r"\.(\w+)\((lk_rsp_(?:valid|hit|data\[\d+\]|mask\[\d+\]))\)")
    moved = []

    def edit(lines):
        for line in lines:
            def move(match):
                moved.append(match.group(2))
                return f".{match.group(1)}({wire(match.group(2), 'early')})"
            yield connection.sub(move, line)

    # Each stage inverts through QN, so the two together keep the polarity. The first stage is cleared while the
    # core reset is low, because the bench fails on an unknown valid and on response bits set while valid is low.
    stages = []
    for index, port in enumerate(RESPONSE):
        stages.append(f" {GATE} test_fault_lookup_reset_{index} (.A({wire(port, 'early')}),\n"
                      f"    .B({args.reset}),\n    .Y({wire(port, 'cleared')}));\n")
        stages.append(f" {FLOP} test_fault_lookup_first_{index} (.CLK({args.clock}),\n"
                      f"    .D({wire(port, 'cleared')}),\n    .QN({wire(port, 'middle')}));\n")
        stages.append(f" {FLOP} test_fault_lookup_second_{index} (.CLK({args.clock}),\n"
                      f"    .D({wire(port, 'middle')}),\n    .QN({port}));\n")
    wires = [wire(port, stage) for port in RESPONSE for stage in ("early", "cleared", "middle")]

    rewrite(args.file, args.out, lambda lines: insert(edit(lines), wires, stages))
    if sorted(moved) != sorted(RESPONSE):
        fail(f"moved {len(moved)} lookup response connections, not each of the {len(RESPONSE)} once")
    print(f"delay_lookup_response: {len(moved)} lookup response outputs delayed by two {FLOP} stages on {args.clock}")


if __name__ == "__main__":
    main()
