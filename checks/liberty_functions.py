import gzip
import re
from pathlib import Path

CELL = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
PIN = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{')
FLOP = re.compile(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)')
FUNCTION = re.compile(r'\bfunction\s*:\s*"([^"]*)"')
NEXT_STATE = re.compile(r'\bnext_state\s*:\s*"([^"]*)"')
BRACE = re.compile(r"[{}]")


def read_text(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced braces")


def top_groups(pattern, text):
    """Groups of one kind directly inside a block, skipping nested groups of the same kind."""
    position = 0
    while (match := pattern.search(text, position)):
        end = block_end(text, match.end() - 1)
        yield match, text[match.end():end - 1]
        position = end


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.direction = {}
        self.function = {}
        for match, pin_body in top_groups(PIN, body):
            found = DIRECTION.search(pin_body)
            self.direction[match.group(1)] = found.group(1) if found else ""
            found = FUNCTION.search(pin_body)
            if found:
                self.function[match.group(1)] = found.group(1)
        self.state = None
        for match, flop_body in top_groups(FLOP, body):
            found = NEXT_STATE.search(flop_body)
            if found:
                self.state = (match.group(1), match.group(2), found.group(1))

    def pins(self, direction):
        return [pin for pin, kind in self.direction.items() if kind == direction]


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in CELL.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                end = block_end(text, match.end() - 1)
                cells[name] = Cell(name, text[match.end():end - 1])
    return cells


# BOOLEAN FUNCTIONS
# Liberty precedence, loosest first: + and |, then * and & (a space also means and), then ^, then ! and the
# postfix '.
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\].]*|[01]|[!'*&+|^()])")


def tokens(expression):
    position = 0
    found = []
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            raise ValueError(f"cannot read the function '{expression}'")
        found.append(match.group(1))
        position = match.end()
    return found


def evaluate(expression, values):
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def sum_of():
        value = product()
        while peek() in ("+", "|"):
            take()
            value = product() | value
        return value

    def product():
        value = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            value = exclusive() & value
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            value = factor() ^ value
        return value

    def factor():
        item = take()
        if item == "!":
            value = 1 - factor()
        elif item == "(":
            value = sum_of()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in '{expression}'")
        elif item in ("0", "1"):
            value = int(item)
        elif item in values:
            value = values[item]
        else:
            raise KeyError(f"'{item}' in '{expression}' has no value")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    result = sum_of()
    if position != len(items):
        raise ValueError(f"cannot read the function '{expression}'")
    return result
