#!/usr/bin/env python3
import argparse
import hashlib
import re
import shlex
import sys
from pathlib import Path

POWER_NETS = ("VDD", "VSS")
MACRO_PREFIX = "fakeram"
SHOWN = 10
LONGEST_VALUE = 200

# Each section of the reference holds single values and named items, in this order. The pins, macros and abstract
# pins are kept in full, the power grid only as a count and a digest for each net and layer.
SCHEMA = {
    "outline": (["design", "units", "diearea"], {}),
    "rows": (["count", "first", "last", "grid"], {}),
    "pins": (["count"], {"pin": ["direction", "use", "layer", "shape", "place", "orientation"]}),
    "macros": (["count"], {"macro": ["master", "status", "place", "orientation"]}),
    "power grid": ([], {"net": ["use", "connections"], "shapes": ["count", "sha256"]}),
    "abstract": (["macro", "class", "size", "count"], {"pin": ["direction", "use", "geometry"]}),
    "pin order": (["lines", "sha256"], {}),
}
PLURAL = {"pin": "pins", "macro": "macros", "net": "nets", "shapes": "net layers"}
DEF_SECTIONS = ["outline", "rows", "pins", "macros", "power grid"]

# DEF sections that are skipped whole, each up to its END line
SKIPPED = {"NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS",
           "GROUPS", "PROPERTYDEFINITIONS", "STYLES"}
POINT = r"\( -?\d+ -?\d+ \)"


class ReadError(Exception):
    pass


def new_section(name):
    _, kinds = SCHEMA[name]
    return {"scalars": {}, "items": {kind: {} for kind in kinds}}


def words_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def digest(entries):
    text = "".join(entry + "\n" for entry in sorted(entries))
    return hashlib.sha256(text.encode("utf-8", "surrogateescape")).hexdigest()


def file_digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def plus_groups(words, where):
    groups = []
    for word in words:
        if word == "+":
            groups.append([])
        elif not groups:
            raise ReadError(f"{where}: expected '+' before {word}")
        else:
            groups[-1].append(word)
    for group in groups:
        if not group:
            raise ReadError(f"{where}: empty '+' group")
    return [(group[0], group[1:]) for group in groups]


# DEF STATEMENTS
def statements(lines, section, where):
    words = []
    start = None
    for number, line in lines:
        if line.startswith("END " + section):
            if words:
                raise ReadError(f"{where}:{start}: statement not closed before END {section}")
            return
        found = words_of(line)
        if not found:
            continue
        if not words:
            if found[0] != "-":
                raise ReadError(f"{where}:{number}: cannot parse: {line.strip()[:80]}")
            start = number
        words.extend(found)
        if words[-1] == ";":
            if words.count(";") != 1:
                raise ReadError(f"{where}:{start}: more than one statement on a line")
            yield start, words
            words = []
    raise ReadError(f"{where}: the file ends inside {section}")


def skip_section(lines, section, where):
    for _, line in lines:
        if line.startswith("END " + section):
            return
    raise ReadError(f"{where}: the file ends inside {section}")


def via_definitions(lines, where):
    vias = {}
    for number, words in statements(lines, "VIAS", where):
        vias[words[1]] = "via:" + hashlib.sha256(" ".join(words[2:-1]).encode()).hexdigest()[:16]
    return vias


# The components are read line by line and only a macro's line is taken apart, because a final DEF holds some
# 350,000 components.
def macro_components(lines, where):
    macros = {}
    pending = None

    def take(number, text):
        words = words_of(text)
        if len(words) < 4 or words[0] != "-" or words[-1] != ";":
            raise ReadError(f"{where}:{number}: cannot parse component: {text.strip()[:80]}")
        name, master = words[1], words[2]
        if not master.startswith(MACRO_PREFIX):
            return
        status, place, orientation = "UNPLACED", "-", "-"
        for keyword, values in plus_groups(words[3:-1], f"{where}:{number}"):
            if keyword in ("PLACED", "FIXED", "COVER"):
                if len(values) != 5 or not re.fullmatch(POINT, " ".join(values[:4])):
                    raise ReadError(f"{where}:{number}: cannot parse the place of {name}")
                status, place, orientation = keyword, " ".join(values[:4]), values[4]
        if name in macros:
            raise ReadError(f"{where}:{number}: component {name} is listed twice")
        macros[name] = (master, status, place, orientation)

    for number, line in lines:
        if pending:
            pending[1].append(line)
            if ";" in line:
                take(pending[0], " ".join(pending[1]))
                pending = None
            continue
        if line.startswith("END COMPONENTS"):
            return macros
        if ";" in line:
            if MACRO_PREFIX in line:
                take(number, line)
        elif line.strip():
            pending = (number, [line])
    raise ReadError(f"{where}: the file ends inside COMPONENTS")


def pin_fields(number, words, where):
    name = words[1]
    where = f"{where}:{number}"
    direction, use = "-", "-"
    ports = []

    # A pin written without PORT has one port, whatever the order of its shapes and its place.
    def port():
        if not ports:
            ports.append({"shapes": [], "place": "unplaced", "orientation": "-"})
        return ports[-1]

    for keyword, values in plus_groups(words[2:-1], where):
        if keyword in ("NET", "SPECIAL"):
            pass
        elif keyword == "DIRECTION":
            direction = values[0]
        elif keyword == "USE":
            use = values[0]
        elif keyword == "PORT":
            ports.append({"shapes": [], "place": "unplaced", "orientation": "-"})
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            geometry = " ".join(values[1:])
            if keyword == "LAYER":
                shape = r"(MASK \d+ )?((SPACING|DESIGNRULEWIDTH) \d+ )?" + POINT + " " + POINT
            elif keyword == "POLYGON":
                shape = r"(MASK \d+ )?((SPACING|DESIGNRULEWIDTH) \d+ )?" + POINT + "( " + POINT + "){2,}"
            else:
                shape = r"(MASK \d+ )?" + POINT
            if not values or not re.fullmatch(shape, geometry):
                raise ReadError(f"{where}: cannot parse the {keyword} of pin {name}")
            layer = values[0] if keyword != "VIA" else "via"
            if keyword != "LAYER":
                geometry = f"{keyword} {geometry}" if keyword == "POLYGON" else f"{values[0]} {geometry}"
            port()["shapes"].append((layer, geometry))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if len(values) != 5 or not re.fullmatch(POINT, " ".join(values[:4])):
                raise ReadError(f"{where}: cannot parse the place of pin {name}")
            port()["place"] = f"{keyword} {' '.join(values[:4])}"
            port()["orientation"] = values[4]
        else:
            raise ReadError(f"{where}: pin {name} has '+ {keyword}', which this check does not read")

    columns = {"layer": [], "shape": [], "place": [], "orientation": []}
    for port in ports:
        shapes = sorted(port["shapes"])
        layers = sorted({layer for layer, _ in shapes})
        columns["layer"].append(" ".join(layers) or "-")
        if len(layers) > 1:
            columns["shape"].append(", ".join(f"{layer} {geometry}" for layer, geometry in shapes))
        else:
            columns["shape"].append(", ".join(geometry for _, geometry in shapes) or "-")
        columns["place"].append(port["place"])
        columns["orientation"].append(port["orientation"])
    # Ports are put in order of their place, so that the DEF's order of several ports does not count.
    order = sorted(range(len(ports)), key=lambda index: (columns["place"][index], columns["shape"][index]))
    joined = {key: " / ".join(values[index] for index in order) or "-" for key, values in columns.items()}
    return name, (direction, use, joined["layer"], joined["shape"], joined["place"], joined["orientation"])


# SPECIAL WIRING
# Every wire, via and rectangle of a power net becomes one line of text, kept by the layer named in its routing
# statement. Wires have their ends in order and '*' filled in, and a via defined in the DEF stands by a digest of its
# definition. The routing status is left out, so that a grid read back from the reference and written as FIXED
# still compares equal.
def special_wiring(number, words, where, vias):
    where = f"{where}:{number}"
    end = len(words) - 1
    index = 2
    connections = []
    while index < end and words[index] == "(":
        close = words.index(")", index)
        connections.append(" ".join(words[index:close + 1]))
        index = close + 1
    shapes = {}
    use = "-"

    def point(position, last):
        close = words.index(")", position)
        values = words[position + 1:close]
        if len(values) not in (2, 3):
            raise ReadError(f"{where}: cannot parse a point at word {position}")
        try:
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = () if len(values) == 2 else ((last[2] if values[2] == "*" else int(values[2])),)
        except (TypeError, ValueError, IndexError):
            raise ReadError(f"{where}: cannot parse the point {' '.join(values)}") from None
        return (x, y) + extension, close + 1

    def text(coordinates):
        return "( " + " ".join(str(value) for value in coordinates) + " )"

    def via_name(name):
        return vias.get(name, name)

    def routing(index):
        while True:
            if index + 1 >= end:
                raise ReadError(f"{where}: routing statement cut short")
            layer, width = words[index], words[index + 1]
            if not width.isdigit():
                raise ReadError(f"{where}: cannot parse the width {width} on {layer}")
            index += 2
            attributes = {"SHAPE": "-", "STYLE": "-", "MASK": "-"}
            while index + 2 <= end and words[index] == "+" and words[index + 1] in attributes:
                attributes[words[index + 1]] = words[index + 2]
                index += 3
            head = f"{width} {attributes['SHAPE']} {attributes['STYLE']}"
            last = None
            mask = attributes["MASK"]
            while index < end and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    current, index = point(index, last)
                    if last is not None:
                        ends = sorted((last, current))
                        shapes.setdefault(layer, []).append(f"wire {head} {mask} {text(ends[0])} {text(ends[1])}")
                    last = current
                elif word == "MASK":
                    mask = words[index + 1]
                    index += 2
                else:
                    if last is None:
                        raise ReadError(f"{where}: via {word} before any point")
                    array = ""
                    if words[index + 1] == "DO":
                        array = " " + " ".join(words[index + 1:index + 7])
                        index += 6
                    shapes.setdefault(layer, []).append(f"via {via_name(word)} {head} {mask} {text(last)}{array}")
                    index += 1
            if index < end and words[index] == "NEW":
                index += 1
                continue
            return index

    while index < end:
        if words[index] != "+" or index + 1 >= end:
            raise ReadError(f"{where}: cannot parse special net {words[1]} at word {index}: {words[index]}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER"):
            index = routing(index)
        elif keyword == "SHIELD":
            index = routing(index + 1)
        elif keyword in ("RECT", "POLYGON", "VIA"):
            name = words[index]
            index += 1
            mask = "-"
            if words[index] == "+" and words[index + 1] == "MASK":
                mask = words[index + 2]
                index += 3
            if keyword == "VIA" and words[index] != "(":
                name = f"{via_name(name)} {words[index]}"
                index += 1
            elif keyword == "VIA":
                name = via_name(name)
            points = []
            last = None
            while index < end and words[index] == "(":
                last, index = point(index, last)
                points.append(text(last))
            if keyword == "RECT" and len(points) == 2:
                shapes.setdefault(name, []).append(f"rect {mask} {' '.join(sorted(points))}")
            elif keyword == "POLYGON" and len(points) >= 3:
                shapes.setdefault(name, []).append(f"polygon {mask} {' '.join(points)}")
            elif keyword == "VIA" and points:
                for place in points:
                    shapes.setdefault("via", []).append(f"via {name} {mask} {place}")
            else:
                raise ReadError(f"{where}: cannot parse + {keyword} of special net {words[1]}")
        else:
            values = []
            while index < end and words[index] != "+":
                values.append(words[index])
                index += 1
            if keyword == "USE":
                use = values[0] if values else "-"
    return use, sorted(connections), shapes


def read_def(path):
    where = str(path)
    sections = {name: new_section(name) for name in DEF_SECTIONS}
    problems = {}
    outline = sections["outline"]["scalars"]
    rows = []
    vias = {}
    components_seen = pins_seen = special_seen = finished = False
    power = sections["power grid"]["items"]

    with open(path, errors="surrogateescape") as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            keyword = line.split(None, 1)[0] if line.strip() else ""
            if keyword in ("DESIGN", "UNITS", "DIEAREA", "ROW"):
                words = words_of(line)
                if words[-1] != ";":
                    raise ReadError(f"{where}:{number}: cannot parse: {line.strip()[:80]}")
                if keyword == "DESIGN":
                    outline["design"] = words[1]
                elif keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                        raise ReadError(f"{where}:{number}: cannot parse: {line.strip()}")
                    outline["units"] = words[3]
                elif keyword == "DIEAREA":
                    body = " ".join(words[1:-1])
                    if not re.fullmatch(POINT + "( " + POINT + ")+", body):
                        raise ReadError(f"{where}:{number}: cannot parse: {line.strip()}")
                    outline["diearea"] = body
                else:
                    if len(words) < 7 or not all(re.fullmatch(r"-?\d+", value) for value in words[3:5]):
                        raise ReadError(f"{where}:{number}: cannot parse: {line.strip()[:80]}")
                    if len(words) < 13 or not all(re.fullmatch(r"\d+", value) for value in words[11:13]):
                        raise ReadError(f"{where}:{number}: cannot parse: {line.strip()[:80]}")
                    step = int(words[11])
                    rows.append((int(words[4]), words[5], words[2], step, int(words[3]) % step if step else 0))
            elif keyword == "VIAS":
                vias = via_definitions(lines, where)
            elif keyword == "COMPONENTS":
                sections["macros"]["items"]["macro"] = macro_components(lines, where)
                components_seen = True
            elif keyword == "PINS":
                pins = sections["pins"]["items"]["pin"]
                for start, words in statements(lines, "PINS", where):
                    name, fields = pin_fields(start, words, where)
                    if name in pins:
                        raise ReadError(f"{where}:{start}: pin {name} is listed twice")
                    pins[name] = fields
                pins_seen = True
            elif keyword == "SPECIALNETS":
                for start, words in statements(lines, "SPECIALNETS", where):
                    net = words[1]
                    if net not in POWER_NETS:
                        continue
                    if net in power["net"]:
                        raise ReadError(f"{where}:{start}: special net {net} is listed twice")
                    use, connections, shapes = special_wiring(start, words, where, vias)
                    power["net"][net] = (use, " ".join(connections) or "-")
                    every = []
                    for layer, entries in shapes.items():
                        power["shapes"][f"{net} {layer}"] = (str(len(entries)), digest(entries))
                        every.extend(f"{layer} {entry}" for entry in entries)
                    power["shapes"][f"{net} all"] = (str(len(every)), digest(every))
                special_seen = True
            elif keyword in SKIPPED:
                skip_section(lines, keyword, where)
            elif keyword == "BEGINEXT":
                skip_section(lines, "ENDEXT", where)
            elif line.startswith("END DESIGN"):
                finished = True
                break

    if not finished:
        raise ReadError(f"{where}: the file ends before END DESIGN")
    for key in ("design", "units", "diearea"):
        if key not in outline:
            problems["outline"] = f"the DEF has no {key.upper()} line"
    # The row grid is held, not the pieces that the macros cut it into: one line for each row height, with its
    # orientation, site, step and the x phase of its sites.
    if rows:
        grid = {}
        for y, orientation, site, step, phase in rows:
            line = f"y {y} {orientation} {site} step {step} phase {phase}"
            if grid.setdefault(y, line) != line:
                problems["rows"] = f"the row pieces at y {y} disagree: {grid[y]} and {line}"
        lines = [grid[y] for y in sorted(grid)]
        sections["rows"]["scalars"].update(count=str(len(lines)), first=lines[0], last=lines[-1],
                                           grid=hashlib.sha256("\n".join(lines).encode()).hexdigest())
    else:
        problems["rows"] = "the DEF has no ROW"
    if not pins_seen:
        problems["pins"] = "the DEF has no PINS section"
    if not components_seen:
        problems["macros"] = "the DEF has no COMPONENTS section"
    elif not sections["macros"]["items"]["macro"]:
        problems["macros"] = f"the DEF has no {MACRO_PREFIX}* component"
    missing = [net for net in POWER_NETS if net not in power["net"]]
    if not special_seen:
        problems["power grid"] = "the DEF has no SPECIALNETS section"
    elif missing:
        problems["power grid"] = f"the DEF has no special net {' or '.join(missing)}"
    for name in ("pins", "macros"):
        sections[name]["scalars"]["count"] = str(len(next(iter(sections[name]["items"].values()))))
    return sections, problems


# ABSTRACT
def lef_words(path):
    words = []
    with open(path, errors="surrogateescape") as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            words.extend((number, word) for word in line.replace(";", " ; ").split())
    return words


def read_lef(path, top):
    where = str(path)
    words = lef_words(path)
    section = new_section("abstract")
    scalars = section["scalars"]
    pins = section["items"]["pin"]
    units = 1000
    position = 0

    def fail(message):
        line = words[min(position, len(words) - 1)][0] if words else 0
        raise ReadError(f"{where}:{line}: {message}")

    def word(offset=0):
        if position + offset >= len(words):
            fail("the file ends too early")
        return words[position + offset][1]

    def to_statement_end():
        nonlocal position
        start = position
        while word() != ";":
            position += 1
        position += 1
        return [value for _, value in words[start:position - 1]]

    def database(value):
        try:
            scaled = float(value) * units
        except ValueError:
            fail(f"cannot parse the number {value}")
        if abs(scaled - round(scaled)) > 1e-6:
            fail(f"{value} is off the database grid of {units} per micron")
        return str(round(scaled))

    def port():
        nonlocal position
        shapes = []
        layer = None
        while word() != "END":
            statement = to_statement_end()
            kind = statement[0]
            if kind == "LAYER":
                layer = " ".join(statement[1:])
            elif kind == "CLASS":
                continue
            elif kind in ("RECT", "POLYGON"):
                values = statement[1:]
                mask = ""
                if values[:1] == ["MASK"]:
                    mask, values = f"MASK {values[1]} ", values[2:]
                if layer is None or len(values) % 2 or len(values) < (4 if kind == "RECT" else 6):
                    fail(f"cannot parse {' '.join(statement)}")
                points = [f"( {database(values[i])} {database(values[i + 1])} )" for i in range(0, len(values), 2)]
                if kind == "RECT":
                    shapes.append(f"{layer} {mask}{' '.join(points)}")
                else:
                    shapes.append(f"{layer} {mask}POLYGON {' '.join(points)}")
            elif kind == "VIA":
                values = statement[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 3:
                    fail(f"cannot parse {' '.join(statement)}")
                shapes.append(f"via {values[2]} ( {database(values[0])} {database(values[1])} )")
            else:
                fail(f"a pin port holds {kind}, which this check does not read")
        position += 1
        return ", ".join(sorted(shapes)) or "-"

    def pin(name):
        nonlocal position
        direction, use = "-", "-"
        ports = []
        while True:
            if word() == "END":
                if word(1) != name:
                    fail(f"pin {name} ends as {word(1)}")
                position += 2
                break
            if word() == "PORT":
                position += 1
                ports.append(port())
                continue
            statement = to_statement_end()
            if statement[0] == "DIRECTION":
                direction = statement[1]
            elif statement[0] == "USE":
                use = statement[1]
        return direction, use, " / ".join(sorted(ports)) or "-"

    def macro(name):
        nonlocal position
        while True:
            if word() == "END":
                if word(1) != name:
                    fail(f"macro {name} ends as {word(1)}")
                position += 2
                return
            if word() == "PIN":
                pin_name = word(1)
                position += 2
                fields = pin(pin_name)
                if name == top:
                    if pin_name in pins:
                        fail(f"pin {pin_name} is listed twice")
                    pins[pin_name] = fields
            elif word() in ("OBS", "DENSITY"):
                while word() != "END":
                    position += 1
                position += 1
            else:
                statement = to_statement_end()
                if name != top:
                    continue
                if statement[0] == "CLASS":
                    scalars["class"] = " ".join(statement[1:])
                elif statement[0] == "SIZE":
                    if len(statement) != 4 or statement[2] != "BY":
                        fail(f"cannot parse {' '.join(statement)}")
                    scalars["size"] = f"{database(statement[1])} BY {database(statement[3])}"

    found = False
    while position < len(words):
        keyword = word()
        if keyword == "UNITS":
            position += 1
            while word() != "END":
                statement = to_statement_end()
                if statement[:2] == ["DATABASE", "MICRONS"]:
                    units = int(statement[2])
            position += 2
        elif keyword == "MACRO":
            name = word(1)
            position += 2
            macro(name)
            if name == top:
                found = True
                scalars["macro"] = name
        elif keyword == "END" and word(1) == "LIBRARY":
            break
        elif keyword in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS"):
            name = word(1)
            while not (word() == "END" and word(1) == name):
                position += 1
            position += 2
        else:
            to_statement_end()
    if not found:
        return section, f"the abstract has no macro {top}"
    scalars.setdefault("class", "-")
    if "size" not in scalars:
        return section, f"macro {top} of the abstract has no SIZE"
    scalars["count"] = str(len(pins))
    return section, None


def read_pin_order(path):
    section = new_section("pin order")
    data = Path(path).read_bytes()
    section["scalars"]["lines"] = str(data.count(b"\n"))
    section["scalars"]["sha256"] = hashlib.sha256(data).hexdigest()
    return section


# REFERENCE FILE
def write_reference(path, sections, header):
    lines = [*header]
    for name, section in sections.items():
        scalars, kinds = SCHEMA[name]
        lines.append(f"[{name}]")
        for key in scalars:
            lines.append(f"{key} {section['scalars'][key]}")
        for kind, fields in kinds.items():
            lines.append(f"# {kind} name | {' | '.join(fields)}")
            for item, values in sorted(section["items"][kind].items()):
                lines.append(f"{kind} {item} | {' | '.join(values)}")
    Path(path).write_text("\n".join(lines) + "\n", errors="surrogateescape")


def read_reference(path):
    where = str(path)
    sections = {}
    current = None
    with open(path, errors="surrogateescape") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            heading = re.fullmatch(r"\[([a-z ]+)\]", line)
            if heading:
                name = heading.group(1)
                if name not in SCHEMA or name in sections:
                    raise ReadError(f"{where}:{number}: unknown or repeated section [{name}]")
                current = sections[name] = new_section(name)
                scalars, kinds = SCHEMA[name]
                continue
            if current is None:
                raise ReadError(f"{where}:{number}: line outside any section")
            parts = line.split(" | ")
            head = parts[0].split(" ", 1)
            if len(head) != 2 or not head[1]:
                raise ReadError(f"{where}:{number}: cannot parse: {line[:80]}")
            key, rest = head
            if key in kinds and len(parts) == len(kinds[key]) + 1:
                if rest in current["items"][key]:
                    raise ReadError(f"{where}:{number}: {key} {rest} is listed twice")
                current["items"][key][rest] = tuple(parts[1:])
            elif key in scalars and key not in current["scalars"] and len(parts) == 1:
                current["scalars"][key] = rest
            else:
                raise ReadError(f"{where}:{number}: cannot parse: {line[:80]}")
    for name, section in sections.items():
        scalars, kinds = SCHEMA[name]
        missing = [key for key in scalars if key not in section["scalars"]]
        if missing:
            raise ReadError(f"{where}: section [{name}] has no {', '.join(missing)}")
        if "count" in scalars and kinds:
            listed = sum(len(items) for items in section["items"].values())
            if str(listed) != section["scalars"]["count"]:
                raise ReadError(f"{where}: section [{name}] lists {listed} items, not its count "
                                f"{section['scalars']['count']}")
    return sections


# COMPARISON
def shorten(value):
    return value if len(value) <= LONGEST_VALUE else value[:LONGEST_VALUE] + " ..."


def compare(name, old, new):
    scalars, kinds = SCHEMA[name]
    notes = []
    shown = []
    for key in scalars:
        if old["scalars"][key] != new["scalars"][key]:
            notes.append(f"{key} changed")
            shown.append(f"  {key}: {shorten(old['scalars'][key])} -> {shorten(new['scalars'][key])}")
    for kind, fields in kinds.items():
        before, after = old["items"][kind], new["items"][kind]
        changed = [item for item in before if item in after and before[item] != after[item]]
        missing = [item for item in before if item not in after]
        added = [item for item in after if item not in before]
        if not (changed or missing or added):
            continue
        note = f"{len(changed)} of {len(before)} {PLURAL[kind]} changed"
        if missing:
            note += f", {len(missing)} missing"
        if added:
            note += f", {len(added)} new"
        notes.append(note)
        for item in sorted(changed):
            differences = [f"{field} {shorten(a)} -> {shorten(b)}"
                           for field, a, b in zip(fields, before[item], after[item]) if a != b]
            shown.append(f"  {kind} {item}: {'; '.join(differences)}")
        for item in sorted(missing):
            shown.append(f"  {kind} {item}: missing, was {shorten(' | '.join(before[item]))}")
        for item in sorted(added):
            shown.append(f"  {kind} {item}: new, {shorten(' | '.join(after[item]))}")
    if len(shown) > SHOWN:
        shown = shown[:SHOWN] + [f"  and {len(shown) - SHOWN} more differences"]
    return notes, shown


def summary(name, section):
    scalars = section["scalars"]
    if name == "outline":
        return f"{scalars['design']}, DIEAREA {scalars['diearea']} at {scalars['units']} per um"
    if name == "rows":
        return f"{scalars['count']} row lines"
    if name in ("pins", "macros"):
        return f"{scalars['count']} {name}"
    if name == "power grid":
        shapes = section["items"]["shapes"]
        return ", ".join(f"{net} {shapes[net + ' all'][0]} shapes" for net in POWER_NETS if net + " all" in shapes)
    if name == "abstract":
        return f"{scalars['macro']} {scalars['size']}, {scalars['count']} pins"
    return f"{scalars['lines']} lines"


def section_list(text):
    names = [name.strip() for name in text.split(",") if name.strip()]
    unknown = [name for name in names if name not in SCHEMA]
    if unknown or not names:
        raise argparse.ArgumentTypeError(f"unknown section {', '.join(unknown) or '(none given)'}; the sections are "
                                         f"{', '.join(SCHEMA)}")
    return [name for name in SCHEMA if name in names]


def main():
    parser = argparse.ArgumentParser(description="Write or check the reference of a base layout: outline, rows, "
                                                 "pins, macro places, power grid, abstract pins and pin order.")
    parser.add_argument("def_file", metavar="DEF", help="DEF of the layout")
    parser.add_argument("--lef", help="abstract LEF of the block")
    parser.add_argument("--pin-order", help="pin-order file")
    parser.add_argument("--reference", required=True, help="reference file to write or to check against")
    parser.add_argument("--write", action="store_true", help="write the reference from these files")
    parser.add_argument("--sections", type=section_list,
                        help="comma-separated sections to write or check, from: " + ", ".join(SCHEMA) +
                             " (default: every section that the files give, or that the reference holds)")
    parser.add_argument("--source", default="a layout", help="what the files are, for the reference's first line")
    parser.add_argument("--top", help="macro of the abstract (default: the DEF's design)")
    args = parser.parse_args()

    given = [("DEF", args.def_file), ("abstract", args.lef), ("pin order", args.pin_order)]
    if not args.write:
        given.append(("reference", args.reference))
    for label, path in given:
        if path and not Path(path).is_file():
            print(f"base layout: FAIL (no {label} file {path})")
            return 1

    # INPUTS
    # A named section that no file gives is still selected, so that it fails below instead of dropping out.
    try:
        reference = None if args.write else read_reference(args.reference)
        if args.sections:
            selected = args.sections
        elif args.write:
            selected = DEF_SECTIONS + (["abstract"] if args.lef else []) + (["pin order"] if args.pin_order else [])
        else:
            selected = list(reference)
        sections, problems = read_def(args.def_file)
        if args.lef and "abstract" in selected:
            top = args.top or sections["outline"]["scalars"].get("design", "")
            sections["abstract"], problem = read_lef(args.lef, top)
            if problem:
                problems["abstract"] = problem
        if args.pin_order and "pin order" in selected:
            sections["pin order"] = read_pin_order(args.pin_order)
    except (ReadError, OSError, UnicodeError) as error:
        print(f"base layout: FAIL (cannot read {error})")
        return 1
    selected = [name for name in SCHEMA if name in selected]
    if not selected:
        print(f"base layout: FAIL (no section to compare, {args.reference} holds none)")
        return 1
    for name in SCHEMA:
        if name not in sections and name in selected:
            label = "--lef" if name == "abstract" else "--pin-order"
            problems[name] = f"no {label} file given"
    problems = {name: problem for name, problem in problems.items() if name in selected}
    sections = {name: sections[name] for name in selected if name in sections}

    # WRITE
    if args.write:
        for name, problem in problems.items():
            print(f"{name}: {problem}")
        if problems:
            print(f"base layout: FAIL (reference not written: {', '.join(problems)})")
            return 1
        inputs = [("DEF", args.def_file, True), ("abstract LEF", args.lef, "abstract" in selected),
                  ("pin-order file", args.pin_order, "pin order" in selected)]
        inputs = [(label, path) for label, path, used in inputs if path and used]
        labels = [label for label, _ in inputs]
        listed = ", ".join(labels[:-1]) + " and " + labels[-1] if len(labels) > 1 else labels[0]
        option = f" --sections {shlex.quote(','.join(selected))}" if args.sections else ""
        header = [f"# Generated by checks/base_layout.py --write{option} from the {listed} of {args.source}; "
                  "do not edit."]
        header += [f"# {label} {Path(path).name} sha256 {file_digest(path)}" for label, path in inputs]
        write_reference(args.reference, sections, header)
        for name, section in sections.items():
            print(f"{name}: {summary(name, section)}")
        print(f"base layout: reference written to {args.reference}")
        return 0

    # CHECK
    print(f"base layout of {args.def_file}" + (f", {args.lef}" if args.lef else "") +
          (f", {args.pin_order}" if args.pin_order else "") + f" against {args.reference}")
    skipped = [name for name in SCHEMA if name not in selected]
    print(f"not compared: {', '.join(skipped) or 'none'}")
    failed = []
    for name in selected:
        if name in problems:
            print(f"{name}: FAIL, {problems[name]}")
            failed.append(name)
            continue
        if name not in reference:
            print(f"{name}: FAIL, the reference has no [{name}] section")
            failed.append(name)
            continue
        notes, shown = compare(name, reference[name], sections[name])
        if notes:
            print(f"{name}: {'; '.join(notes)}")
            for line in shown:
                print(line)
            failed.append(name)
        else:
            print(f"{name}: unchanged ({summary(name, sections[name])})")
    if failed:
        print(f"base layout: FAIL ({', '.join(failed)})")
        return 1
    print(f"base layout: PASS ({', '.join(selected)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
