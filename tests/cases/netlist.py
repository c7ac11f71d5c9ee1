import re


# A register is named as in the RTL, and synthesis may add a suffix after a '$' (u_drain.dr_valid$_DFF_P_).
def instance_header(name):
    """Start of an instance in a flat netlist, with its name escaped or plain."""
    return re.compile(r"^\s*(\w+)\s+\\?" + re.escape(name) + r"(\$\S*)?\s+\(")


def connection(pin):
    return re.compile(r"\.(" + re.escape(pin) + r")\(\s*([^()\s]*)\s*\)")


# Declarations and instances are added at the places that every reader accepts: wires ahead of the first wire of
# the module, instances ahead of endmodule.
def insert(lines, wires, instances):
    declared = False
    for line in lines:
        if not declared and re.match(r"^\s*wire\s", line):
            for wire in wires:
                yield f" wire {wire};\n"
            declared = True
        if re.match(r"^\s*endmodule\b", line):
            for instance in instances:
                yield instance
        yield line
