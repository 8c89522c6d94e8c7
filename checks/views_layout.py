#!/usr/bin/env python3
# ============================================================================
# views_layout.py : hand-off views against the final layout
# ============================================================================
import argparse
import filecmp
import os
import re
import sys

import views_liberty

DESIGN = "acq_engine"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "capture")

# DEF pin orientations as (x, y) -> (x', y') before the placement offset
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

NUMBER = r"-?\d+(?:\.\d+)?"


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = []


def rectangle(layer, x1, y1, x2, y2):
    return (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
# Every line must be one of the statements below in its place; any other
# line fails the check rather than be skipped.
def read_lef(path):
    units = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    macros = []
    context = ["top"]
    pin = None
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = " ".join(line.split())
            if not text or text.startswith("#"):
                continue
            where = context[-1]
            unparsed = ParseError(f"{path} line {number} not understood in {where}: {text}")
            if where == "top":
                if re.fullmatch(r'(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;', text):
                    continue
                if text == "UNITS":
                    context.append("units")
                elif match := re.fullmatch(r"MACRO (\S+)", text):
                    macros.append(match.group(1))
                    context.append("macro")
                elif text == "END LIBRARY":
                    context.append("end")
                else:
                    raise unparsed
            elif where == "units":
                if match := re.fullmatch(r"DATABASE MICRONS (\d+) ;", text):
                    units = int(match.group(1))
                elif text == "END UNITS":
                    context.pop()
                else:
                    raise unparsed
            elif where == "macro":
                if re.fullmatch(rf"(FOREIGN \S+( {NUMBER} {NUMBER})?|CLASS BLOCK|SYMMETRY [XY ]*R?90?) ;", text):
                    continue
                if match := re.fullmatch(rf"ORIGIN ({NUMBER}) ({NUMBER}) ;", text):
                    origin = (float(match.group(1)), float(match.group(2)))
                elif match := re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", text):
                    size = (float(match.group(1)), float(match.group(2)))
                elif match := re.fullmatch(r"PIN (\S+)", text):
                    pin = Pin(match.group(1))
                    if pin.name in pins:
                        raise ParseError(f"{path} line {number}: pin {pin.name} given twice")
                    pins[pin.name] = pin
                    context.append("pin")
                elif text == "OBS":
                    context.append("obstruction")
                elif text == f"END {macros[-1]}":
                    context.pop()
                else:
                    raise unparsed
            elif where == "pin":
                if match := re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT|OUTPUT TRISTATE) ;", text):
                    pin.direction = match.group(1)
                elif match := re.fullmatch(r"USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG) ;", text):
                    pin.use = match.group(1)
                elif re.fullmatch(rf"(SHAPE \S+|ANTENNAMODEL OXIDE\d|ANTENNA[A-Z]+ {NUMBER} LAYER \S+) ;", text):
                    continue
                elif text == "PORT":
                    layer = None
                    context.append("port")
                elif text == f"END {pin.name}":
                    context.pop()
                else:
                    raise unparsed
            elif where in ("port", "obstruction"):
                if match := re.fullmatch(r"LAYER (\S+) ;", text):
                    layer = match.group(1)
                elif match := re.fullmatch(rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", text):
                    if layer is None:
                        raise unparsed
                    if where == "port":
                        pin.shapes.append((layer, *(float(value) for value in match.groups())))
                elif text == "END":
                    context.pop()
                else:
                    raise unparsed
            else:
                raise unparsed
    if context != ["top", "end"]:
        raise ParseError(f"{path} ends inside {context[-1]}")
    if macros != [DESIGN]:
        raise ParseError(f"{path} holds the macros {macros}, not {DESIGN} alone")
    if units is None or size is None:
        raise ParseError(f"{path} gives no {'UNITS' if units is None else 'SIZE'}")

    # to DEF units, from the macro's own origin
    def scale(value, offset):
        return round((value + offset) * units)

    for pin in pins.values():
        pin.shapes = sorted(rectangle(layer, scale(x1, origin[0]), scale(y1, origin[1]),
                                      scale(x2, origin[0]), scale(y2, origin[1]))
                            for layer, x1, y1, x2, y2 in pin.shapes)
    return units, (round(size[0] * units), round(size[1] * units)), pins


# ----------------------------------------------------------------------------
# DEF die and pins
# ----------------------------------------------------------------------------
# Only the header and the PINS section are read; within them every
# statement must be understood.
def read_def(path):
    units = None
    die = None
    pins = {}
    count = None
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if count is None:
                if match := re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text):
                    units = int(match.group(1))
                elif text.startswith("DIEAREA"):
                    match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                    if not match:
                        raise ParseError(f"{path} line {number}: a die that is not one rectangle: {text}")
                    die = tuple(int(value) for value in match.groups())
                elif match := re.fullmatch(r"PINS (\d+) ;", text):
                    count = int(match.group(1))
                continue
            if text == "END PINS":
                break
            statement.extend(text.split())
            if statement and statement[-1] == ";":
                pin = read_def_pin(statement, path, number)
                if pin.name in pins:
                    raise ParseError(f"{path} line {number}: pin {pin.name} given twice")
                pins[pin.name] = pin
                statement = []
        else:
            raise ParseError(f"{path} has no complete PINS section")
    if statement:
        raise ParseError(f"{path}: the last pin statement has no ';'")
    if units is None or die is None:
        raise ParseError(f"{path} gives no {'UNITS' if units is None else 'DIEAREA'}")
    if len(pins) != count:
        raise ParseError(f"{path} announces {count} pins and holds {len(pins)}")
    for pin in pins.values():
        pin.shapes = sorted(rectangle(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                            for layer, x1, y1, x2, y2 in pin.shapes)
    return units, (die[2] - die[0], die[3] - die[1]), pins


def read_def_pin(words, path, number):
    if len(words) < 3 or words[0] != "-":
        raise ParseError(f"{path} line {number}: a pin statement that does not start with '- NAME': {' '.join(words)}")
    pin = Pin(words[1])
    try:
        read_def_port_words(pin, words, path, number)
    except (IndexError, ValueError):
        raise ParseError(f"{path} line {number}: pin {pin.name} not understood: {' '.join(words)}")
    return pin


def read_def_port_words(pin, words, path, number):
    port = []
    index = 2
    while words[index] != ";":
        if words[index] != "+":
            raise ParseError(f"{path} line {number}: '{words[index]}' not understood in pin {pin.name}")
        keyword = words[index + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            value = words[index + 2]
            if keyword == "DIRECTION":
                pin.direction = value
            elif keyword == "USE":
                pin.use = value
            index += 3
        elif keyword == "SPECIAL":
            index += 2
        elif keyword == "PORT":
            place_port(pin, port)
            port = []
            index += 2
        elif keyword == "LAYER":
            corners = words[index + 3:index + 11]
            if len(corners) != 8 or corners[0::4] != ["(", "("] or corners[3::4] != [")", ")"]:
                raise ParseError(f"{path} line {number}: a pin shape of {pin.name} that is not one rectangle")
            port.append((words[index + 2], int(corners[1]), int(corners[2]), int(corners[5]), int(corners[6])))
            index += 11
        elif keyword in ("FIXED", "PLACED", "COVER"):
            point = words[index + 2:index + 6]
            if len(point) != 4 or point[0] != "(" or point[3] != ")" or words[index + 6] not in ORIENTATIONS:
                raise ParseError(f"{path} line {number}: a placement of {pin.name} not understood")
            port.append(("at", int(point[1]), int(point[2]), words[index + 6]))
            index += 7
        else:
            raise ParseError(f"{path} line {number}: '+ {keyword}' not understood in pin {pin.name}")
    place_port(pin, port)


def place_port(pin, port):
    places = [item for item in port if item[0] == "at"]
    shapes = [item for item in port if item[0] != "at"]
    if not shapes and not places:
        return
    if len(places) != 1:
        raise ParseError(f"pin {pin.name} has a port with {len(places)} placements")
    _, x, y, orientation = places[0]
    turn = ORIENTATIONS[orientation]
    for layer, x1, y1, x2, y2 in shapes:
        a = turn(x1, y1)
        b = turn(x2, y2)
        pin.shapes.append(rectangle(layer, a[0] + x, a[1] + y, b[0] + x, b[1] + y))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def compare_lef(lef_path, def_path, faults):
    lef_units, lef_size, lef_pins = read_lef(lef_path)
    def_units, die_size, def_pins = read_def(def_path)
    if lef_units != def_units:
        faults.append(f"lef units: {lef_units} a micron in the LEF, {def_units} in the DEF")
        return def_pins
    if lef_size != die_size:
        faults.append(f"lef size: {lef_size[0] / lef_units:.3f} by {lef_size[1] / lef_units:.3f} um, "
                      f"the die is {die_size[0] / def_units:.3f} by {die_size[1] / def_units:.3f} um")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"lef pin {name}: in the DEF, missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"lef pin {name}: in the LEF, not in the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin = lef_pins[name]
        def_pin = def_pins[name]
        if lef_pin.direction != def_pin.direction:
            faults.append(f"lef pin {name}: direction {lef_pin.direction} in the LEF, {def_pin.direction} in the DEF")
        if lef_pin.use != def_pin.use:
            faults.append(f"lef pin {name}: use {lef_pin.use} in the LEF, {def_pin.use} in the DEF")
        if not def_pin.shapes:
            faults.append(f"lef pin {name}: no shape in the DEF")
        if lef_pin.shapes != def_pin.shapes:
            only_lef = sorted(set(lef_pin.shapes) - set(def_pin.shapes))
            only_def = sorted(set(def_pin.shapes) - set(lef_pin.shapes))
            if not only_lef and not only_def:
                faults.append(f"lef pin {name}: the same shapes, repeated differently in the LEF and the DEF")
                continue
            layer, *corners = (only_lef or only_def)[0]
            faults.append(f"lef pin {name}: {len(only_lef)} shapes only in the LEF and {len(only_def)} only in the DEF, "
                          f"such as {layer} ({', '.join(f'{value / def_units:g}' for value in corners)})")
    print(f"views-check lef: {len(lef_pins)} LEF pins against {len(def_pins)} DEF pins, "
          f"size {lef_size[0] / lef_units:g} by {lef_size[1] / lef_units:g} um")
    return def_pins


# The library is named after the mode and corner of its file, so that a
# model written in the wrong session is caught.
def compare_liberty(liberty_path, def_pins, faults):
    library = views_liberty.read(liberty_path)
    cell = views_liberty.model_cell(library)
    pins = views_liberty.pin_directions(cell)
    signals = {name: pin.direction.lower() for name, pin in def_pins.items() if pin.use not in ("POWER", "GROUND")}
    label = os.path.basename(liberty_path)
    match = re.fullmatch(rf"{DESIGN}\.({'|'.join(MODES)})\.({'|'.join(CORNERS)})\.lib", label)
    if not match:
        faults.append(f"liberty {label}: not named {DESIGN}.MODE.CORNER.lib")
    elif library.arguments != [f"{DESIGN}_{match.group(1)}_{match.group(2)}"]:
        faults.append(f"liberty {label}: library {' '.join(library.arguments)}, not {DESIGN}_{match.group(1)}_{match.group(2)}")
    for name in sorted(set(signals) - set(pins)):
        faults.append(f"liberty {label} pin {name}: in the DEF, missing from the model")
    for name in sorted(set(pins) - set(signals)):
        faults.append(f"liberty {label} pin {name}: in the model, not a signal pin of the DEF")
    for name in sorted(set(pins) & set(signals)):
        if pins[name] != signals[name]:
            faults.append(f"liberty {label} pin {name}: {pins[name]} in the model, {signals[name]} in the DEF")
    print(f"views-check liberty: {label} has {len(pins)} pins against {len(signals)} DEF signal pins")


def expected_views():
    names = [f"{DESIGN}.{kind}" for kind in ("lef", "gds", "v")]
    names += [f"{DESIGN}.{corner}.spef" for corner in CORNERS]
    names += [f"{DESIGN}.{mode}.{corner}.{kind}" for kind in ("lib", "sdc") for mode in MODES for corner in CORNERS]
    names += [f"{DESIGN}.scan.txt"]
    return names


def check_files(views, layout, stage, faults):
    for name in expected_views():
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"views {name}: missing or empty in {views}")
    copies = {
        f"{DESIGN}.v": os.path.join(layout, f"{stage}.v"),
        f"{DESIGN}.gds": os.path.join(layout, f"{stage}.gds"),
    }
    for name, source in copies.items():
        view = os.path.join(views, name)
        if not os.path.isfile(source):
            faults.append(f"views {name}: its source {source} is missing")
        elif os.path.isfile(view) and not filecmp.cmp(view, source, shallow=False):
            faults.append(f"views {name}: differs from {source}, so the views are not of this layout")


# ----------------------------------------------------------------------------
# Broken abstracts
# ----------------------------------------------------------------------------
def break_lef(lef_path, output_path, move, rename):
    with open(lef_path) as stream:
        lines = stream.readlines()
    inside = None
    changed = False
    for index, line in enumerate(lines):
        text = line.strip()
        if match := re.fullmatch(r"PIN (\S+)", text):
            inside = match.group(1)
            if rename and inside == rename[0]:
                lines[index] = line.replace(f"PIN {inside}", f"PIN {rename[1]}")
        elif inside and text == f"END {inside}":
            if rename and inside == rename[0]:
                lines[index] = line.replace(f"END {inside}", f"END {rename[1]}")
                changed = True
            inside = None
        elif move and inside == move[0] and text.startswith("RECT"):
            values = [float(value) for value in text.split()[1:5]]
            values[1] += move[1]
            values[3] += move[1]
            lines[index] = line[:len(line) - len(line.lstrip())] + "RECT  " + " ".join(f"{value:g}" for value in values) + " ;\n"
            changed = True
    if not changed:
        raise ParseError(f"{lef_path}: pin {(move or rename)[0]} not found")
    with open(output_path, "w") as stream:
        stream.writelines(lines)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("--views", required=True)
    check.add_argument("--layout", required=True)
    check.add_argument("--stage", required=True)
    check.add_argument("--lef")
    check.add_argument("--liberty", action="append", default=[])
    check.add_argument("--files", action="store_true")
    broken = commands.add_parser("break")
    broken.add_argument("lef")
    broken.add_argument("output")
    broken.add_argument("--move", nargs=2, metavar=("PIN", "MICRONS"))
    broken.add_argument("--rename", nargs=2, metavar=("PIN", "NAME"))
    arguments = parser.parse_args()

    if arguments.command == "break":
        move = (arguments.move[0], float(arguments.move[1])) if arguments.move else None
        try:
            break_lef(arguments.lef, arguments.output, move, arguments.rename)
        except (OSError, ParseError) as error:
            print(f"FAIL views-check: {error}")
            return 2
        return 0

    faults = []
    try:
        if arguments.files:
            check_files(arguments.views, arguments.layout, arguments.stage, faults)
        if arguments.lef:
            def_pins = compare_lef(arguments.lef, os.path.join(arguments.layout, f"{arguments.stage}.def"), faults)
            for liberty in arguments.liberty:
                compare_liberty(liberty, def_pins, faults)
    except (OSError, ParseError, views_liberty.LibertyError) as error:
        faults.append(f"cannot check: {error}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("PASS views-check layout: the views are whole, and the LEF and models agree with the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
