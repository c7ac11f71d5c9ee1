#!/usr/bin/env python3
from netlist import connection, instance_header
from rewrite import arguments, fail, rewrite


def main():
    parser = arguments("Tie the scan enable of one scan flop low, so that it captures its D input while the chain shifts.")
    parser.add_argument("--instance", default="u_lookup.lk_rsp_valid", help="scan flop, without escapes")
    args = parser.parse_args()

    header = instance_header(args.instance)
    scan_enable = connection("SE")
    tied = []

    def edit(lines):
        inside = False
        for line in lines:
            if header.match(line):
                inside = True
            if inside:
                if (match := scan_enable.search(line)):
                    tied.append(match.group(2))
                    line = scan_enable.sub(".SE(1'b0)", line)
                if ");" in line:
                    inside = False
            yield line

    rewrite(args.file, args.out, edit)
    if len(tied) != 1:
        fail(f"found {len(tied)} SE pins on {args.instance}, not one")
    print(f"tie_scan_enable: SE of {args.instance} moved from {tied[0]} to 1'b0")


if __name__ == "__main__":
    main()
