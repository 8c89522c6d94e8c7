#!/usr/bin/env python3
# ============================================================================
# lef_pins.py : outline and pins of a LEF abstract
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------
# Statements left out of the table. Antenna figures follow the routing inside
# the block, so they may change while the outline and pins stay.
PIN_IGNORED = ("ANTENNA", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR",
               "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")
MACRO_IGNORED = ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "EEQ", "LEQ",
                 "SOURCE", "FIXEDMASK", "DENSITY", "PROPERTY")
HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                     "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE",
                     "NOWIREEXTENSIONATPIN")
HEADER_BLOCKS = ("PROPERTYDEFINITIONS",)


def tokens(path):
    with open(path, encoding="ascii", errors="strict") as lef:
        for number, line in enumerate(lef, 1):
            words = []
            quoted = None
            for word in line.split():
                closing = word.endswith(";") and len(word) > 1
                if closing:
                    word = word[:-1]
                if quoted is not None:
                    quoted += " " + word
                    if word.endswith('"'):
                        words.append(quoted)
                        quoted = None
                elif word.startswith("#"):
                    break
                elif word.startswith('"') and (len(word) == 1 or not word.endswith('"')):
                    quoted = word
                else:
                    words.append(word)
                if closing:
                    words.append(";")
            if quoted is not None:
                raise LefError(f"{path} line {number}: a string is not closed")
            for word in words:
                yield number, word


class Reader:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.line = 0
        self.pending = []

    def next(self, end_allowed=False):
        if self.pending:
            return self.pending.pop()
        for self.line, word in self.stream:
            return word
        if end_allowed:
            return None
        raise self.error("the file ends inside a statement")

    def peek(self):
        word = self.next(end_allowed=True)
        if word is not None:
            self.pending.append(word)
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name):
        while True:
            word = self.next()
            if word == "END" and self.peek() == name:
                self.next()
                return

    def error(self, text):
        return LefError(f"{self.path} line {self.line}: {text}")


def decimals_of(units):
    for digits in range(7):
        if (10 ** digits) % units == 0:
            return digits
    raise LefError(f"DATABASE MICRONS {units} has no decimal grid")


def number(reader, text, digits):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise reader.error(f"'{text}' is not a number") from None
    if not value.is_finite():
        raise reader.error(f"'{text}' is not a finite number")
    grid = Decimal(1).scaleb(-digits)
    if value.quantize(grid) != value:
        raise reader.error(f"{text} is off the database grid of {grid} um")
    return value.quantize(grid)


def read_port(reader, digits):
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        words = reader.statement()
        if word == "LAYER":
            if not words:
                raise reader.error("LAYER without a name")
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise reader.error(f"{word} before any LAYER")
            shape_layer = layer
            if words[:1] == ["MASK"] and len(words) > 1:
                shape_layer = f"{layer}:MASK{words[1]}"
                words = words[2:]
            values = [number(reader, text, digits) for text in words]
            if word == "RECT" and len(values) != 4:
                raise reader.error("RECT needs four numbers")
            if word == "POLYGON" and (len(values) < 6 or len(values) % 2):
                raise reader.error("POLYGON needs three or more points")
            if word == "RECT":
                left, right = sorted(values[0::2])
                bottom, top = sorted(values[1::2])
                values = [left, bottom, right, top]
            shapes.append((shape_layer, word, tuple(values)))
        elif word == "VIA":
            if len(words) < 3:
                raise reader.error("VIA needs a point and a name")
            point = tuple(number(reader, text, digits) for text in words[-3:-1])
            shapes.append((words[-1], "VIA", point))
        elif word == "CLASS":
            continue
        else:
            raise reader.error(f"{word} in a PORT is not read by this check")


def read_pin(reader, name, digits):
    pin = {"direction": "-", "use": "-", "ports": []}
    while True:
        word = reader.next()
        if word == "END":
            closing = reader.next()
            if closing != name:
                raise reader.error(f"END {closing} closes PIN {name}")
            pin["ports"] = sorted(sorted(port) for port in pin["ports"])
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(reader, digits))
            continue
        words = reader.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif word == "USE":
            pin["use"] = " ".join(words)
        elif not word.startswith(PIN_IGNORED):
            raise reader.error(f"{word} in PIN {name} is not read by this check")


def read_macro(reader, name, digits):
    macro = {"name": name, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    while True:
        word = reader.next()
        if word == "END":
            closing = reader.next()
            if closing != name:
                raise reader.error(f"END {closing} closes MACRO {name}")
            if macro["size"] is None:
                raise reader.error(f"MACRO {name} has no SIZE")
            return macro
        if word == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                raise reader.error(f"PIN {pin_name} is given twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name, digits)
        elif word == "OBS":
            while reader.next() != "END":
                reader.statement()
        elif word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                raise reader.error("SIZE is not 'SIZE width BY height'")
            macro["size"] = (number(reader, words[0], digits), number(reader, words[2], digits))
        elif word == "ORIGIN":
            words = reader.statement()
            if len(words) != 2:
                raise reader.error("ORIGIN is not 'ORIGIN x y'")
            macro["origin"] = tuple(number(reader, text, digits) for text in words)
        elif word in MACRO_IGNORED:
            reader.statement()
        else:
            raise reader.error(f"{word} in MACRO {name} is not read by this check")


def read_lef(path):
    reader = Reader(path)
    digits = 3
    macros = []
    while True:
        word = reader.next(end_allowed=True)
        if word is None or (word == "END" and reader.peek() == "LIBRARY"):
            break
        if word == "MACRO":
            macros.append(read_macro(reader, reader.next(), digits))
        elif word == "UNITS":
            while reader.next() != "END":
                words = reader.statement()
                if words[:1] == ["MICRONS"] and len(words) == 2:
                    if not words[1].isdigit() or int(words[1]) == 0:
                        raise reader.error(f"DATABASE MICRONS {words[1]} is not a whole number")
                    digits = max(digits, decimals_of(int(words[1])))
            reader.next()
        elif word in HEADER_BLOCKS:
            reader.skip_to_end(word)
        elif word in HEADER_STATEMENTS:
            reader.statement()
        else:
            raise reader.error(f"{word} is not read by this check")

    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, the abstract of one block expected")
    macro = macros[0]
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro['name']} has no pins")
    return macro, digits


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def pin_order(name):
    bus = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (bus.group(1), int(bus.group(2))) if bus else (name, -1)


def text_of(value, digits):
    return f"{value:.{digits}f}"


def table_rows(macro, digits):
    rows = [("macro", macro["name"]),
            ("size",) + tuple(text_of(value, digits) for value in macro["size"]),
            ("origin",) + tuple(text_of(value, digits) for value in macro["origin"])]
    for name in sorted(macro["pins"], key=pin_order):
        pin = macro["pins"][name]
        rows.append(("pin", name, pin["direction"].replace(" ", "_"), pin["use"], str(len(pin["ports"]))))
        for index, port in enumerate(pin["ports"], 1):
            for layer, kind, values in port:
                rows.append(("shape", name, str(index), layer, kind) + tuple(text_of(value, digits) for value in values))
    return rows


def aligned(rows):
    def key(row, column):
        return column if column < 2 else (row[0], column)

    widths = {}
    for row in rows:
        for column, cell in enumerate(row[:-1]):
            widths[key(row, column)] = max(widths.get(key(row, column), 0), len(cell))
    lines = []
    for row in rows:
        cells = [cell.ljust(widths[key(row, column)]) for column, cell in enumerate(row[:-1])]
        lines.append("  ".join(cells + [row[-1]]))
    return lines


def read_table(path):
    macro = {"name": None, "size": None, "origin": None, "pins": {}}
    shapes = {}
    with open(path, encoding="ascii") as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                kind = words[0]
                if kind == "macro" and len(words) == 2:
                    macro["name"] = words[1]
                elif kind in ("size", "origin") and len(words) == 3:
                    macro[kind] = tuple(Decimal(text) for text in words[1:])
                elif kind == "pin" and len(words) == 5 and words[1] not in macro["pins"]:
                    macro["pins"][words[1]] = {"direction": words[2].replace("_", " "), "use": words[3],
                                               "ports": [[] for _ in range(int(words[4]))]}
                elif kind == "shape" and len(words) >= 7:
                    values = tuple(Decimal(text) for text in words[5:])
                    if not all(value.is_finite() for value in values):
                        raise ValueError
                    shapes.setdefault(words[1], []).append((int(words[2]), words[3], words[4], values))
                else:
                    raise ValueError
            except (ValueError, InvalidOperation, IndexError):
                raise LefError(f"{path} line {number}: not a row of a pin table") from None
    if macro["name"] is None or macro["size"] is None or macro["origin"] is None:
        raise LefError(f"{path} has no macro, size or origin row")
    if not macro["pins"]:
        raise LefError(f"{path} has no pins")
    for name, rows in shapes.items():
        if name not in macro["pins"]:
            raise LefError(f"{path}: shape of pin {name}, which has no pin row")
        ports = macro["pins"][name]["ports"]
        for index, layer, kind, values in rows:
            if not 1 <= index <= len(ports):
                raise LefError(f"{path}: pin {name} has no port {index}")
            ports[index - 1].append((layer, kind, values))
    return macro


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def shape_text(port, shape, digits):
    layer, kind, values = shape
    return f"port {port} {layer} {kind} " + " ".join(text_of(value, digits) for value in values)


def differences(reference, layout, digits):
    if reference["name"] != layout["name"]:
        yield f"macro {layout['name']} in the LEF, {reference['name']} in the table"
    for field in ("size", "origin"):
        if reference[field] != layout[field]:
            expected = " ".join(text_of(value, digits) for value in reference[field])
            found = " ".join(text_of(value, digits) for value in layout[field])
            yield f"{field} {found} in the LEF, {expected} in the table"

    for name in sorted(set(reference["pins"]) | set(layout["pins"]), key=pin_order):
        if name not in layout["pins"]:
            yield f"pin {name} is missing from the LEF"
            continue
        if name not in reference["pins"]:
            yield f"pin {name} of the LEF is not in the table"
            continue
        expected = reference["pins"][name]
        found = layout["pins"][name]
        for field in ("direction", "use"):
            if expected[field] != found[field]:
                yield f"pin {name}: {field} {found[field]} in the LEF, {expected[field]} in the table"
        if len(expected["ports"]) != len(found["ports"]):
            yield f"pin {name}: {len(found['ports'])} ports in the LEF, {len(expected['ports'])} in the table"
        expected_shapes = {(index, shape) for index, port in enumerate(expected["ports"], 1) for shape in port}
        found_shapes = {(index, shape) for index, port in enumerate(found["ports"], 1) for shape in port}
        for index, shape in sorted(expected_shapes - found_shapes):
            yield f"pin {name}: {shape_text(index, shape, digits)} of the table is not in the LEF"
        for index, shape in sorted(found_shapes - expected_shapes):
            yield f"pin {name}: {shape_text(index, shape, digits)} of the LEF is not in the table"


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def md5_of(path):
    with open(path, "rb") as lef:
        return hashlib.md5(lef.read()).hexdigest()


def command_table(arguments):
    macro, digits = read_lef(arguments.lef)
    source = arguments.source or arguments.lef
    lines = [f"# Generated by checks/lef_pins.py from {source}, MD5 {md5_of(arguments.lef)}"]
    lines += aligned(table_rows(macro, digits))
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w", encoding="ascii") as table:
            table.write(text)
    else:
        sys.stdout.write(text)
    return 0


def command_check(arguments):
    for path in (arguments.lef, arguments.table):
        if not os.path.isfile(path):
            print(f"FAIL lef-pins: {path} is missing")
            return 1
    try:
        reference = read_table(arguments.table)
        layout, digits = read_lef(arguments.lef)
    except (LefError, OSError) as error:
        print(f"FAIL lef-pins: {error}")
        return 1
    except UnicodeDecodeError:
        print(f"FAIL lef-pins: {arguments.lef} or {arguments.table} is not a text file")
        return 1

    found = list(differences(reference, layout, digits))
    if found:
        shown = found if arguments.limit == 0 else found[:arguments.limit]
        for line in shown:
            print(f"FAIL lef-pins: {line}")
        print(f"FAIL lef-pins: {arguments.lef} differs from {arguments.table} in {len(found)} rows"
              + ("" if len(shown) == len(found) else f", the first {len(shown)} shown"))
        return 1

    shapes = sum(len(port) for pin in layout["pins"].values() for port in pin["ports"])
    width, height = (text_of(value, digits) for value in layout["size"])
    print(f"PASS lef-pins: {arguments.lef} matches {arguments.table}, outline {width} by {height} um, "
          f"{len(layout['pins'])} pins, {shapes} pin shapes")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Outline and pins of a LEF abstract against a reference table.")
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("table", help="write the pin table of a LEF")
    table.add_argument("lef")
    table.add_argument("--source", help="description of the LEF for the first line")
    table.add_argument("--output", help="table file, standard output if not given")
    table.set_defaults(run=command_table)

    check = commands.add_parser("check", help="compare a LEF with a pin table")
    check.add_argument("lef")
    check.add_argument("table")
    check.add_argument("--limit", type=int, default=20, help="differences printed, 0 for all")
    check.set_defaults(run=command_check)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL lef-pins: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
