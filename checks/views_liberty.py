# ============================================================================
# views_liberty.py : Liberty reader for the timing model checks
# ============================================================================
import re

TOKEN = re.compile(r"""
    (?P<space>[ \t\r]+|\\\n|/\*.*?\*/)
  | (?P<newline>\n)
  | (?P<string>"[^"\n]*")
  | (?P<word>[A-Za-z0-9_.+\-!\[\]'$]+)
  | (?P<symbol>[{}():;,])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.items = []

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind == kind]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, Attribute) and item.name == name:
                return item.value
        return None


class Attribute:
    def __init__(self, name, value, line, last_line):
        self.name = name
        self.value = value
        self.line = line
        self.last_line = last_line


def tokens(text, path):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise LibertyError(f"{path} line {line}: character {value!r} not understood")
        if kind in ("word", "string", "symbol"):
            yield kind, value, line
        line += value.count("\n")


# A file is one group of groups and attributes. A simple attribute is
# 'name : value ;', a complex one 'name(values) ;', and a group
# 'name(values) { ... }'. Anything else fails the read.
def read(path):
    with open(path) as stream:
        stream_tokens = list(tokens(stream.read(), path))
    position = 0

    def take(kinds, values=None):
        nonlocal position
        if position >= len(stream_tokens):
            raise LibertyError(f"{path} ends inside a statement")
        kind, value, line = stream_tokens[position]
        if kind not in kinds or (values and value not in values):
            raise LibertyError(f"{path} line {line}: '{value}' not understood here")
        position += 1
        return value, line

    def statement():
        name, line = take(("word",))
        symbol, _ = take(("symbol",), (":", "("))
        if symbol == ":":
            value, _ = take(("word", "string"))
            _, last_line = take(("symbol",), (";",))
            return Attribute(name, value.strip('"'), line, last_line)
        arguments = []
        while True:
            value, _ = take(("word", "string", "symbol"))
            if value == ")":
                break
            if value in ("(", "{", "}", ":", ";"):
                raise LibertyError(f"{path} line {line}: '{value}' inside the values of {name}")
            if value != ",":
                arguments.append(value.strip('"'))
        closing, last_line = take(("symbol",), (";", "{"))
        if closing == ";":
            return Attribute(name, arguments, line, last_line)
        group = Group(name, arguments, line)
        while position < len(stream_tokens) and stream_tokens[position][1] != "}":
            group.items.append(statement())
        take(("symbol",), ("}",))
        return group

    library = statement()
    if not isinstance(library, Group) or library.kind != "library":
        raise LibertyError(f"{path} does not start with a library group")
    if position != len(stream_tokens):
        raise LibertyError(f"{path} line {stream_tokens[position][2]}: text after the library group")
    return library


def model_cell(library):
    cells = library.groups("cell")
    if len(cells) != 1:
        raise LibertyError(f"the model has {len(cells)} cells, not one")
    if cells[0].groups("bundle"):
        raise LibertyError("the model has bundles, which this check does not read")
    return cells[0]


# Pin groups of the cell, those inside a bus group included, each with its
# bus or None.
def pin_groups(cell):
    found = [(pin, None) for pin in cell.groups("pin")]
    for bus in cell.groups("bus"):
        bits = bus.groups("pin")
        if not bits:
            raise LibertyError(f"line {bus.line}: bus {bus.arguments} has no bit pins, which this check does not read")
        found += [(pin, bus) for pin in bits]
    return found


def pin_directions(cell):
    directions = {}
    for pin, bus in pin_groups(cell):
        if len(pin.arguments) != 1:
            raise LibertyError(f"line {pin.line}: a pin group with {len(pin.arguments)} names")
        direction = pin.attribute("direction") or (bus.attribute("direction") if bus else None)
        if direction not in ("input", "output", "inout"):
            raise LibertyError(f"line {pin.line}: pin {pin.arguments[0]} has direction {direction}")
        if pin.arguments[0] in directions:
            raise LibertyError(f"line {pin.line}: pin {pin.arguments[0]} given twice")
        directions[pin.arguments[0]] = direction
    if not directions:
        raise LibertyError("the model has no pin")
    return directions
