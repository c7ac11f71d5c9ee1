#!/usr/bin/env python3
import re

from rewrite import arguments, fail, rewrite

TIE_NET = re.compile(r"^spare_\d+_(low|high)$")
SPARE_INPUT = re.compile(r"\(\s*(spare_\d+_[a-z0-9]+_\d+)\s+(\S+)\s*\)\s?")


def main():
    parser = arguments("Take one input of one spare cell off its tie net in a DEF, so that the input floats.")
    parser.add_argument("--instance", help="spare cell as named in the DEF (default: the first cell on a tie net)")
    parser.add_argument("--pin", help="input pin of that cell (default: its first pin on the tie net)")
    args = parser.parse_args()

    taken = []

    def take(match, net):
        if taken or (args.instance and match.group(1) != args.instance) or (args.pin and match.group(2) != args.pin):
            return match.group(0)
        taken.append((match.group(1), match.group(2), net))
        return ""

    def edit(lines):
        section = None
        net = None
        for line in lines:
            words = line.split()
            if words[:1] == ["NETS"]:
                section = "NETS"
            elif words[:1] == ["END"]:
                section = None
            elif section == "NETS":
                if words[:1] == ["-"] and len(words) > 1:
                    net = words[1]
                if not taken and TIE_NET.match(net or ""):
                    line = SPARE_INPUT.sub(lambda match: take(match, net), line)
            yield line

    rewrite(args.file, args.out, edit)
    if not taken:
        fail(f"found no {args.instance or 'spare cell'} {args.pin or ''} on a tie net".replace("  ", " "))
    instance, pin, net = taken[0]
    print(f"float_spare_input: {instance} {pin} taken off {net}")


if __name__ == "__main__":
    main()
