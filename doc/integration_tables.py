#!/usr/bin/env python3
# ============================================================================
# integration_tables.py : layout figures of the integration notes
# ============================================================================
import argparse
import csv
import hashlib
import json
import os
import re
import sys
from pathlib import Path

SUPPLY_VOLTS        = 1.2
LIMIT_LOAD          = 1.25
DROP_LIMIT_PCT      = 1.6
CLOCK_DROP_PCT      = 1.2
CHIP_SHARE_PCT      = 0.4
BLOCK_DROP_PCT      = DROP_LIMIT_PCT - CHIP_SHARE_PCT
BLOCK_CLOCK_PCT     = CLOCK_DROP_PCT - CHIP_SHARE_PCT
MAP_COLUMNS         = 10
MAP_ROWS            = 3

MODES   = {"func":    ("clk_acq", "clk_fe"),
           "shift":   ("clk_shift_acq", "clk_shift_fe"),
           "capture": ("clk_shift_acq", "clk_shift_fe")}
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

PORT_GROUPS = [
    (r"clk_acq|rst_acq_n",                                  "main clock and reset"),
    (r"cmd_\w+(\[\d+\])?",                                  "command link"),
    (r"rsp_\w+(\[\d+\])?",                                  "response link"),
    (r"clk_fe|rst_fe_n|fe_\w+(\[\d+\])?",                   "sample port"),
    (r"test_mode|test_bypass|scan_en|scan_(in|out)\[\d+\]", "scan"),
    (r"bist_\w+",                                           "memory BIST"),
]

# Clock tree cells by master: the input that the clock enters and the output
# that carries it on. A clock gate passes the clock only from its CLK pin.
TREE_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"),          "buffer",   "A",   "X"),
    (re.compile(r"sg13g2_dlygate\w+_\d+$"),   "buffer",   "A",   "X"),
    (re.compile(r"sg13g2_inv_\d+$"),          "inverter", "A",   "Y"),
    (re.compile(r"sg13g2_s?lgcp_\d+$"),       "gate",     "CLK", "GCLK"),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")

HEADER_LINES     = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                    "TRACKS", "GCELLGRID")
READ_SECTIONS    = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES")
SKIPPED_SECTIONS = ("NONDEFAULTRULES", "PROPERTYDEFINITIONS")

# vias of the kit's technology, beside those that the DEF defines
KIT_VIA = re.compile(r"(Top)?Via\d\w*$")

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class InputError(Exception):
    pass


def value_of(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")


def plain_name(name):
    return name.replace("\\", "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def grouped(value, digits=2):
    return f"{value:,.{digits}f}"


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        self.path        = path
        self.units       = None
        self.die         = None
        self.rows        = []
        self.masters     = {}
        self.pins        = {}
        self.supply_pins = {}
        self.net_pins    = {}
        self.port_nets   = {}
        self.tree_pins   = {}
        self.signal_wire = {}
        self.signal_vias = 0
        self.supply_wire = {}
        self.supply_vias = 0
        self.blockages   = []
        self.vias        = set()
        self.read()

    def fail(self, number, message):
        raise InputError(f"{self.path}:{number}: {message}")

    def value(self, text, number):
        return value_of(text, f"{self.path}:{number}")

    def read(self):
        section   = None
        statement = []
        start     = 0
        try:
            stream = open(self.path)
        except OSError as error:
            raise InputError(f"cannot read {self.path}: {error.strerror}")
        with stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in READ_SECTIONS or words[0] in SKIPPED_SECTIONS:
                        section = words[0]
                    else:
                        self.header(number, words)
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    if statement:
                        self.fail(number, f"unfinished statement in {section}")
                    section = None
                    continue
                if section in SKIPPED_SECTIONS:
                    continue
                if not statement:
                    if words[0] != "-":
                        self.fail(number, f"expected a statement in {section}")
                    start = number
                statement.extend(words)
                if statement[-1] == ";":
                    try:
                        self.statement(section, start, statement[:-1])
                    except (IndexError, ValueError):
                        self.fail(start, f"a statement of {section} ends early or is not read")
                    statement = []
        if self.die is None or self.units is None:
            raise InputError(f"{self.path}: no DIEAREA or UNITS")
        if not self.rows or not self.masters or not self.pins:
            raise InputError(f"{self.path}: no rows, components or pins")

    def header(self, number, words):
        if words[0] not in HEADER_LINES and words != ["END", "DESIGN"]:
            self.fail(number, f"'{words[0]}' is not read")
        if words[0] == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5:
                self.fail(number, "unknown UNITS line")
            self.units = self.value(words[3], number)
        elif words[0] == "DIEAREA":
            values = [w for w in words[1:] if w not in ("(", ")", ";")]
            if len(values) != 4:
                self.fail(number, "DIEAREA is not a rectangle")
            self.die = [self.value(v, number) / self.units for v in values]
        elif words[0] == "ROW":
            if len(words) != 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                self.fail(number, "unknown ROW line")
            x, y  = self.value(words[3], number), self.value(words[4], number)
            sites = self.value(words[7], number) * self.value(words[9], number)
            step  = self.value(words[11], number)
            self.rows.append((x / self.units, y / self.units, (x + sites * step) / self.units))

    def statement(self, section, number, words):
        if section == "VIAS":
            self.vias.add(words[1])
        elif section == "COMPONENTS":
            self.component(number, words)
        elif section == "BLOCKAGES":
            if len(words) < 3 or words[1] not in ("LAYER", "PLACEMENT"):
                self.fail(number, "unknown blockage")
            self.blockages.append(words[2] if words[1] == "LAYER" else "placement")
        elif section == "PINS":
            self.pin(number, words)
        elif section == "SPECIALNETS":
            self.net(number, words, special=True)
        else:
            self.net(number, words, special=False)

    def component(self, number, words):
        if len(words) < 3:
            self.fail(number, "unknown component")
        self.masters[words[1]] = words[2]

    def pin(self, number, words):
        name   = words[1]
        fields = {"shapes": [], "place": None}
        ports  = []
        i = 2
        while i < len(words):
            if words[i] != "+":
                self.fail(number, f"pin {name}: unexpected '{words[i]}'")
            key = words[i + 1]
            if key in ("NET", "DIRECTION", "USE"):
                fields[key] = words[i + 2]
                i += 3
            elif key == "SPECIAL":
                i += 2
            elif key == "PORT":
                if fields["shapes"]:
                    ports.append((fields["shapes"], fields["place"]))
                fields["shapes"], fields["place"] = [], None
                i += 2
            elif key == "LAYER":
                box = words[i + 3:i + 11]
                if len(box) != 8 or box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                    self.fail(number, f"pin {name}: unknown shape")
                values = [self.value(v, number) / self.units for v in (box[1], box[2], box[5], box[6])]
                fields["shapes"].append((words[i + 2], values))
                i += 11
            elif key in ("FIXED", "PLACED", "COVER"):
                if words[i + 2] != "(" or words[i + 5] != ")":
                    self.fail(number, f"pin {name}: unknown placement")
                if words[i + 6] != "N":
                    self.fail(number, f"pin {name}: orientation {words[i + 6]} is not read")
                fields["place"] = (self.value(words[i + 3], number) / self.units,
                                   self.value(words[i + 4], number) / self.units)
                i += 7
            else:
                self.fail(number, f"pin {name}: unknown keyword {key}")
        ports.append((fields["shapes"], fields["place"]))

        shapes = []
        for port_shapes, place in ports:
            if place is None:
                self.fail(number, f"pin {name} is not placed")
            for layer, (x0, y0, x1, y1) in port_shapes:
                shapes.append((layer, [place[0] + x0, place[1] + y0, place[0] + x1, place[1] + y1]))
        if not shapes or "DIRECTION" not in fields or "NET" not in fields:
            self.fail(number, f"pin {name} has no shape, direction or net")
        record = {"name": name, "direction": fields["DIRECTION"].lower(), "use": fields.get("USE", "SIGNAL"),
                  "net": fields["NET"], "shapes": shapes}
        if record["use"] in ("POWER", "GROUND"):
            self.supply_pins[name] = record
        else:
            self.pins[name] = record

    # connections, use and wiring of one net
    def net(self, number, words, special):
        name = words[1]
        i = 2
        pins = []
        while i < len(words) and words[i] == "(":
            if i + 3 >= len(words) or words[i + 3] != ")":
                self.fail(number, f"net {name}: unknown connection")
            pins.append((words[i + 1], words[i + 2]))
            i += 4
        while i < len(words):
            if words[i] != "+":
                self.fail(number, f"net {name}: unexpected '{words[i]}'")
            key = words[i + 1]
            if key in ("ROUTED", "FIXED", "COVER"):
                i = self.wiring(number, name, words, i + 2, special)
            elif key in ("USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "SHIELDNET"):
                i += 3
            else:
                self.fail(number, f"net {name}: unknown keyword {key}")
        if special:
            return
        self.net_pins[name] = pins
        for instance, pin in pins:
            if instance == "PIN":
                self.port_nets[pin] = name
            elif tree_cell(self.masters.get(instance, "")):
                self.tree_pins[(instance, pin)] = name

    # wire length a layer and via count, from the first layer name to the
    # end of the wiring
    def wiring(self, number, name, words, i, special):
        lengths = self.supply_wire if special else self.signal_wire
        vias    = 0
        while True:
            layer = words[i]
            i += 1
            width = 0.0
            if not special and words[i] in ("TAPER", "TAPERRULE"):
                i += 1 if words[i] == "TAPER" else 2
            if special:
                width = self.value(words[i], number) / self.units
                i += 1
                while i < len(words) and words[i] == "+" and words[i + 1] in ("SHAPE", "STYLE", "MASK"):
                    i += 3
            last     = None
            after_via = False
            while i < len(words) and words[i] not in ("NEW", "+"):
                if words[i] == "(":
                    close = words.index(")", i)
                    values = words[i + 1:close]
                    if len(values) not in (2, 3):
                        self.fail(number, f"net {name}: unknown point")
                    if after_via:
                        self.fail(number, f"net {name}: a wire goes on after a via, whose layers are not read")
                    point = [last[k] if last and values[k] == "*" else self.value(values[k], number) / self.units
                             for k in (0, 1)]
                    if last:
                        key = (layer, width) if special else layer
                        lengths[key] = lengths.get(key, 0.0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
                    last = point
                    i = close + 1
                elif words[i] == "RECT":
                    if words[i + 1] != "(" or words[i + 6] != ")":
                        self.fail(number, f"net {name}: unknown patch")
                    i += 7
                elif words[i] == "MASK":
                    i += 2
                elif words[i] == "VIRTUAL":
                    self.fail(number, f"net {name}: virtual points are not read")
                elif last is not None and (words[i] in self.vias or KIT_VIA.match(words[i])):
                    vias += 1
                    after_via = True
                    i += 1
                else:
                    self.fail(number, f"net {name}: unexpected '{words[i]}' in the wiring")
            if special:
                self.supply_vias += vias
            else:
                self.signal_vias += vias
            vias = 0
            if i >= len(words) or words[i] == "+":
                return i
            i += 1

    # ------------------------------------------------------------------------
    # Figures of the layout
    # ------------------------------------------------------------------------
    def core(self):
        heights = sorted({y for _, y, _ in self.rows})
        pitch = min(b - a for a, b in zip(heights, heights[1:]))
        return (min(x for x, _, _ in self.rows), heights[0],
                max(x for _, _, x in self.rows), heights[-1] + pitch)

    def edge(self, name, rect):
        x0, y0, x1, y1 = rect
        dx0, dy0, dx1, dy1 = self.die
        edges = [("west", x0 <= dx0, (y0 + y1) / 2), ("east", x1 >= dx1, (y0 + y1) / 2),
                 ("south", y0 <= dy0, (x0 + x1) / 2), ("north", y1 >= dy1, (x0 + x1) / 2)]
        touched = [(edge, position) for edge, on, position in edges if on]
        if len(touched) != 1:
            raise InputError(f"{self.path}: pin {name} is not on exactly one edge of the die")
        return touched[0]

    def straps(self, net, layer):
        pin = self.supply_pins.get(net)
        if pin is None:
            raise InputError(f"{self.path}: no supply pin {net}")
        return [rect for shape_layer, rect in pin["shapes"] if shape_layer == layer]

    # clock buffers, inverters and gates reached from a clock port
    def clock_cells(self, port):
        if port not in self.port_nets:
            raise InputError(f"{self.path}: no net on the clock port {port}")
        cells = {}
        queue = [self.port_nets[port]]
        seen  = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.net_pins.get(net, []):
                if instance == "PIN":
                    continue
                master = self.masters.get(instance)
                if master is None:
                    raise InputError(f"{self.path}: net {net} reaches {instance}, which is no component")
                cell = tree_cell(master)
                if cell is None or pin != cell[1]:
                    continue
                cells[plain_name(instance)] = (master, cell[0])
                output = self.tree_pins.get((instance, cell[2]))
                if output is not None:
                    queue.append(output)
        if not cells:
            raise InputError(f"{self.path}: the clock port {port} reaches no clock cell")
        return cells


def tree_cell(master):
    for pattern, role, entry, output in TREE_CELLS:
        if pattern.match(master):
            return role, entry, output
    return None


# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
class Run:
    def __init__(self, folder, checks, layout_path, layout_hash):
        self.folder = Path(folder)
        path = self.folder / "report.json"
        try:
            self.report = json.loads(path.read_text())
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        except json.JSONDecodeError as error:
            raise InputError(f"{path} is not JSON: {error}")
        for key in ("verdict", "checks", "figures", "inputs", "not_run"):
            if key not in self.report:
                raise InputError(f"{path} has no '{key}'")
        for check in checks:
            if check not in self.report["checks"] or check in self.report["not_run"]:
                raise InputError(f"{path}: the run did not run the check '{check}'")
        # layout read by the run
        layouts = {name: value for name, value in self.report["inputs"].items() if name.endswith(".def")}
        if layout_path in layouts:
            self.layout_name = layout_path
        elif len(layouts) == 1:
            self.layout_name = next(iter(layouts))
        else:
            raise InputError(f"{path} names the layouts {', '.join(sorted(layouts)) or 'none'}, "
                             f"and {layout_path} is not one of them")
        run_hash = layouts[self.layout_name]
        if run_hash != layout_hash:
            raise InputError(f"{path}: the run read {self.layout_name} with SHA-256 {run_hash[:16]}, "
                             f"not the layout given ({layout_hash[:16]})")
        self.checks = [name for name in self.report["checks"] if name not in self.report["not_run"]]

    def figure(self, name):
        value = self.report["figures"].get(name)
        if not isinstance(value, (int, float)):
            raise InputError(f"{self.folder}/report.json has no figure {name}")
        return float(value)

    def status(self, check):
        return self.report["checks"][check]["status"]

    def file(self, *parts):
        path = self.folder.joinpath(*parts)
        if not path.is_file():
            raise InputError(f"no {path}")
        return path


def open_csv(path, header):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    reader = csv.reader(stream)
    if next(reader, None) != header:
        stream.close()
        raise InputError(f"{path} does not start with the header {','.join(header)}")
    return stream, reader


# ----------------------------------------------------------------------------
# Supply taps and their currents
# ----------------------------------------------------------------------------
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')


# The run's own analysis script names the squares that it fed, and each must
# lie on a TopMetal1 strap of its rail in the layout.
def tap_boxes(run, net, layout):
    path = run.file("ir", f"{net}.tcl")
    lines = [line for line in path.read_text().splitlines() if line.startswith("set ::so::sources ")]
    if len(lines) != 1:
        raise InputError(f"{path} has {len(lines)} lines of sources, not one")
    boxes = [(layer, [float(v) / layout.units for v in values]) for layer, *values in SOURCE.findall(lines[0])]
    if not boxes or lines[0].count("[list") != 1 + 2 * len(boxes):
        raise InputError(f"{path}: the sources line is not read whole")
    straps = layout.straps(net, "TopMetal1")
    for layer, (x0, y0, x1, y1) in boxes:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if layer != "TopMetal1" or not any(a <= x <= c and b <= y <= d for a, b, c, d in straps):
            raise InputError(f"{path}: the tap at {x:.2f}, {y:.2f} um is on no {net} strap of the layout")
    return sorted(boxes, key=lambda box: box[1][0])


def power_corner(run):
    path = run.file("power", "power.tcl")
    corners = re.findall(r'^set ::so::spef ".*/(\w+)\.spef"$', path.read_text(), re.MULTILINE)
    if len(corners) != 1:
        raise InputError(f"{path} names {len(corners)} parasitics corners, not one")
    return corners[0]


# A tap carries the current of every grid segment with one end inside its
# square and the other outside.
def tap_currents(run, net, boxes):
    path = run.file("ir", f"{net}.current.csv")

    def inside(layer, x, y, box):
        x0, y0, x1, y1 = box[1]
        return layer == box[0] and x0 <= x <= x1 and y0 <= y <= y1

    currents = [0.0] * len(boxes)
    stream, reader = open_csv(path, CURRENT_HEADER)
    with stream:
        for line, row in enumerate(reader, 2):
            if len(row) != len(CURRENT_HEADER):
                raise InputError(f"{path}:{line}: {len(row)} fields")
            where = f"{path}:{line}"
            x0, y0 = value_of(row[1], where), value_of(row[2], where)
            x1, y1 = value_of(row[4], where), value_of(row[5], where)
            amps = value_of(row[6], where)
            for k, box in enumerate(boxes):
                if inside(row[0], x0, y0, box) != inside(row[3], x1, y1, box):
                    currents[k] += abs(amps)
    return currents


# ----------------------------------------------------------------------------
# Drop at every pin and at the clock cells
# ----------------------------------------------------------------------------
def drops(run, net, clock_cells, layout):
    path  = run.file("ir", f"{net}.voltage.csv")
    x0, y0, x1, y1 = layout.die
    tiles = {}
    worst = None
    clock = None
    seen  = set()
    stream, reader = open_csv(path, VOLTAGE_HEADER)
    with stream:
        for line, row in enumerate(reader, 2):
            if len(row) != len(VOLTAGE_HEADER):
                raise InputError(f"{path}:{line}: {len(row)} fields")
            where = f"{path}:{line}"
            x, y, volts = value_of(row[3], where), value_of(row[4], where), value_of(row[5], where)
            drop = SUPPLY_VOLTS - volts if net == "VDD" else volts
            if drop < -1e-6:
                raise InputError(f"{where}: {volts} V is beyond the {net} rail, so it is no {SUPPLY_VOLTS} V run")
            column = min(MAP_COLUMNS - 1, int(MAP_COLUMNS * (x - x0) / (x1 - x0)))
            band   = min(MAP_ROWS - 1, int(MAP_ROWS * (y - y0) / (y1 - y0)))
            tiles[(band, column)] = max(drop, tiles.get((band, column), drop))
            name = plain_name(row[0])
            if worst is None or drop > worst[0]:
                worst = (drop, name, x, y)
            if name in clock_cells:
                seen.add(name)
                if clock is None or drop > clock[0]:
                    clock = (drop, name, x, y)
    if worst is None:
        raise InputError(f"{path} holds no pin")
    missing = sorted(set(clock_cells) - seen)
    if missing:
        raise InputError(f"{path} has no voltage for {len(missing)} clock cells, first {missing[0]}")
    if len(tiles) != MAP_COLUMNS * MAP_ROWS:
        raise InputError(f"{path} leaves {MAP_COLUMNS * MAP_ROWS - len(tiles)} tiles of the map without a pin")
    return worst, clock, tiles


# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
def arrivals(run, mode, corner):
    path = run.file("timing", mode, corner, "sta.tsv")
    sinks, clocks, reference = {}, {}, {}
    with open(path) as stream:
        for line, text in enumerate(stream, 1):
            fields = text.rstrip("\n").split("\t")
            where = f"{path}:{line}"
            if fields[0] == "sink":
                if len(fields) != 4:
                    raise InputError(f"{where}: a sink line of {len(fields)} fields")
                sinks.setdefault(fields[1], []).append(value_of(fields[3], where))
            elif fields[0] == "clock":
                if len(fields) != 5:
                    raise InputError(f"{where}: a clock line of {len(fields)} fields")
                clocks[fields[1]] = (value_of(fields[2], where), fields[4])
            elif fields[0] == "reference":
                if len(fields) != 4:
                    raise InputError(f"{where}: a reference line of {len(fields)} fields")
                reference[fields[1]] = value_of(fields[3], where)
    result = {}
    for clock in MODES[mode]:
        if clock not in sinks or clock not in clocks or clock not in reference:
            raise InputError(f"{path} gives no sinks, definition or reference for {clock}")
        times = sinks[clock]
        mean  = sum(times) / len(times)
        stated = run.figure(f"clock_arrival_{clock}_{mode}_{corner}_ns")
        if abs(mean - stated) > 0.001 or abs(mean - reference[clock]) > 0.001:
            raise InputError(f"{path}: the mean arrival of {clock}, {mean:.4f} ns, is not the run's {stated:.4f} ns")
        result[clock] = {"period": clocks[clock][0], "port": clocks[clock][1], "registers": len(times),
                         "mean": mean, "min": min(times), "max": max(times)}
    return result


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def scan_chains(path, layout):
    chains = []
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with stream:
        # the flow's report, or the scan chain view of the hand-off, whose
        # names lack the DEF's escapes
        for line, text in enumerate(stream, 1):
            words = text.split()
            if not words or words[0].startswith("#") or words == ["end"]:
                continue
            if words[0] == "chain" and len(words) == 7:
                if not words[1].isdigit() or not words[5].isdigit():
                    raise InputError(f"{path}:{line}: not 'chain number in out clock length polarity'")
                chains.append({"number": int(words[1]), "clock": words[4], "length": int(words[5]), "flops": []})
            elif words[0] == "chain":
                if len(words) != 4 or not words[1].isdigit() or not words[3].isdigit():
                    raise InputError(f"{path}:{line}: not 'chain number clock length'")
                chains.append({"number": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
            elif len(words) == 1 and chains:
                chains[-1]["flops"].append(words[0])
            elif len(words) == 4 and words[0].isdigit() and chains:
                chains[-1]["flops"].append(words[1].replace("[", "\\[").replace("]", "\\]"))
            else:
                raise InputError(f"{path}:{line}: not read")
    if not chains:
        raise InputError(f"{path} lists no chain")

    listed = set()
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise InputError(f"{path}: chain {chain['number']} lists {len(chain['flops'])} flops, not {chain['length']}")
        for flop in chain["flops"]:
            if not SCAN_FLOP.match(layout.masters.get(flop, "")):
                raise InputError(f"{path}: {flop} of chain {chain['number']} is no scan flop of the layout")
            if flop in listed:
                raise InputError(f"{path}: {flop} is listed twice")
            listed.add(flop)
        for port in (f"scan_in[{chain['number']}]", f"scan_out[{chain['number']}]"):
            if port not in layout.pins:
                raise InputError(f"{layout.path} has no pin {port} for chain {chain['number']}")
    # Free spare flops have their inputs tied and stand on no chain, and a
    # spare flop that a metal-only change took into use is on one.
    flops = sum(1 for name, master in layout.masters.items()
                if SCAN_FLOP.match(master) and (not name.startswith("spare_") or name in listed))
    if flops != len(listed):
        raise InputError(f"{path} lists {len(listed)} flops, and the layout has {flops} scan flops besides the free spare ones")
    return chains


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(header, rows):
    columns = list(zip(header, *rows))
    widths  = [max(len(str(cell)) for cell in column) for column in columns]
    rule    = " ".join("=" * width for width in widths)
    lines   = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def fragment(name, paragraphs):
    lines = [f".. begin {name}", ""]
    for paragraph in paragraphs:
        lines.extend(paragraph if isinstance(paragraph, list) else wrap(paragraph))
        lines.append("")
    lines.extend([f".. end {name}", ""])
    return lines


def wrap(text, width=78):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return lines


def group_of(port):
    for pattern, group in PORT_GROUPS:
        if re.fullmatch(pattern, port):
            return group
    raise InputError(f"the port {port} belongs to no group of the pin map")


def run_name(run):
    return f"``{run.folder}``"


def mv(volts):
    return f"{volts * 1e3:.2f}"


def pct(volts):
    return f"{100 * volts / SUPPLY_VOLTS:.3f}"


# ----------------------------------------------------------------------------
# Fragments
# ----------------------------------------------------------------------------
def failed_checks(run):
    failed = [name for name in run.checks if run.status(name) == "fail"]
    return ", ".join(failed) if failed else "none"


def sources_fragment(layout, layout_hash, timing, power, scan_path):
    rows = [["Layout", f"``{layout.path}``, SHA-256 {layout_hash[:16]}", "", "", ""]]
    for label, run, checks in (("Timing and clocks", timing, ["slack", "clocks"]),
                               ("Power and IR drop", power, ["power", "ir"])):
        rows.append([label, run_name(run), run.report["verdict"],
                     ", ".join(f"{name} {run.status(name)}" for name in checks), failed_checks(run)])
    rows.append(["Scan chains", f"``{scan_path}``", "", "", ""])
    return fragment("sources", [
        "The generated tables of this document come from the layout and the runs in the table "
        "below. Both sign-off runs read this layout, as the record of inputs of each shows. "
        "For each run the table gives its verdict, the checks whose figures are used here, and "
        "every check of the run that failed.",
        table(["Figures", "Source", "Verdict", "Checks used", "Failed"], rows),
    ])


def outline_fragment(layout):
    dx0, dy0, dx1, dy1 = layout.die
    cx0, cy0, cx1, cy1 = layout.core()
    rows = [
        ["Die", f"{grouped(dx1 - dx0)} x {grouped(dy1 - dy0)} um", f"{grouped((dx1 - dx0) * (dy1 - dy0) / 1e6, 3)} mm2"],
        ["Core", f"{grouped(cx1 - cx0)} x {grouped(cy1 - cy0)} um",
         f"from {grouped(cx0)}, {grouped(cy0)} to {grouped(cx1)}, {grouped(cy1)} um"],
        ["Aspect", f"{(dx1 - dx0) / (dy1 - dy0):.3f} to 1", "die width over height"],
        ["Origin", f"{grouped(dx0)}, {grouped(dy0)} um", "south-west corner of the die"],
    ]
    return fragment("outline", [
        "The outline of the layout is given in the table below, in um from the origin of the die.",
        table(["Item", "Value", "Note"], rows),
    ])


def pins_fragment(layout):
    rows = []
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    for name, pin in layout.pins.items():
        layers = sorted({layer for layer, _ in pin["shapes"]})
        edge, position = layout.edge(name, pin["shapes"][0][1])
        if len(layers) != 1 or any(layout.edge(name, rect)[0] != edge for _, rect in pin["shapes"]):
            raise InputError(f"{layout.path}: pin {name} has shapes on several layers or edges")
        rows.append((order[edge], position, [name, pin["direction"], layers[0], edge, grouped(position), group_of(name)]))
    rows.sort(key=lambda row: (row[0], row[1]))
    counts = {}
    for _, _, row in rows:
        counts[row[3]] = counts.get(row[3], 0) + 1
    summary = " and ".join(f"{count} on the {edge} edge" for edge, count in counts.items())
    sizes = {}
    for pin in layout.pins.values():
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            sizes.setdefault(layer, set()).add((round(x1 - x0, 3), round(y1 - y0, 3)))
    shapes = " and ".join(
        f"{' or '.join(f'{w:g} x {h:g} um' for w, h in sorted(dims))} on {layer}" for layer, dims in sorted(sizes.items()))
    return fragment("pins", [
        f"The block has {len(rows)} signal pins, {summary}. They are listed in the table below by "
        "edge, from south to north on the west and east edges and from west to east on the south "
        "and north edges. The position is that of the pin's centre along its edge, in um from "
        f"the origin. Each pin is a rectangle at the die edge, {shapes} (width by height).",
        table(["Pin", "Direction", "Layer", "Edge", "Position (um)", "Group"], [row for _, _, row in rows]),
    ])


def layers_fragment(layout):
    signal_layers = sorted(layout.signal_wire)
    rows = [[layer, f"{grouped(layout.signal_wire[layer] / 1e3, 1)}"] for layer in signal_layers]
    supply = {}
    for (layer, width), length in layout.supply_wire.items():
        entry = supply.setdefault(layer, [set(), 0.0])
        entry[0].add(width)
        entry[1] += length
    supply_rows = [[layer, ", ".join(f"{w:g}" for w in sorted(widths)), f"{grouped(length / 1e3, 1)}"]
                   for layer, (widths, length) in sorted(supply.items())]
    return fragment("layers", [
        f"The signal wiring of the layout lies on the layers in the table below, with "
        f"{layout.signal_vias:,} vias. Its length is the sum of the routed segments' centre lines.",
        table(["Layer", "Signal wire (mm)"], rows),
        f"The supply wiring of both rails is given in the table below, with "
        f"{layout.supply_vias:,} via arrays.",
        table(["Layer", "Widths (um)", "Length (mm)"], supply_rows),
        used_layers_sentence(layout),
    ])


def used_layers_sentence(layout):
    layers = set(layout.signal_wire) | {layer for layer, _ in layout.supply_wire}
    for pin in list(layout.pins.values()) + list(layout.supply_pins.values()):
        layers |= {layer for layer, _ in pin["shapes"]}
    free = "No wire or pin of the layout lies on TopMetal2." if "TopMetal2" not in layers \
        else "The layout has wires or pins on TopMetal2."
    if layout.blockages:
        kinds = sorted(set(layout.blockages))
        blocked = f"The DEF holds {len(layout.blockages)} blockages, on {', '.join(kinds)}."
    else:
        blocked = "The DEF holds no placement or routing blockage."
    return f"{free} {blocked}"


def taps_fragment(power, taps, currents, power_mw, corner, layout):
    rows = []
    for net in ("VDD", "VSS"):
        total = sum(currents[net])
        for k, ((_, (x0, y0, x1, y1)), amps) in enumerate(zip(taps[net], currents[net]), 1):
            rows.append([net, str(k), grouped((x0 + x1) / 2), grouped((y0 + y1) / 2),
                         f"{amps * 1e3:.2f}", f"{100 * amps / total:.1f}", f"{amps * LIMIT_LOAD * 1e3:.2f}"])
        rows.append([net, "total", "", "", f"{total * 1e3:.2f}", "100.0", f"{total * LIMIT_LOAD * 1e3:.2f}"])
    side = taps["VDD"][0][1][2] - taps["VDD"][0][1][0]
    straps = {net: layout.straps(net, "TopMetal1") for net in ("VDD", "VSS")}
    widths = sorted({round(x1 - x0, 3) for net in straps for x0, _, x1, _ in straps[net]})
    return fragment("taps", [
        f"The supply pins of the layout are its TopMetal1 straps, {len(straps['VDD'])} of VDD and "
        f"{len(straps['VSS'])} of VSS, {' or '.join(f'{w:g}' for w in widths)} um wide. "
        f"The taps of both rails and the current that each carries at the virus power of "
        f"{power_mw:.1f} mW, at the {corner} corner, are given in the table below, from sign-off "
        f"run {run_name(power)}. Each tap is a square of {side:g} um on a strap of its rail, "
        f"centred on the coordinates given. The current is the sum over the grid segments that "
        f"leave the square, and the last column scales it to {LIMIT_LOAD} times the virus power.",
        table(["Rail", "Tap", "x (um)", "y (um)", "Current (mA)", "Share (%)", f"At {LIMIT_LOAD} x (mA)"], rows),
    ])


def drop_fragment(power, results, clock_count):
    rows = []
    for net in ("VDD", "VSS"):
        worst, clock, _ = results[net]
        rows.append([net, "any pin", mv(worst[0]), pct(worst[0]), mv(worst[0] * LIMIT_LOAD),
                     f"{BLOCK_DROP_PCT:.1f}", f"{grouped(worst[2])}, {grouped(worst[3])}", worst[1]])
        rows.append([net, "clock cell", mv(clock[0]), pct(clock[0]), mv(clock[0] * LIMIT_LOAD),
                     f"{BLOCK_CLOCK_PCT:.1f}", f"{grouped(clock[2])}, {grouped(clock[3])}", clock[1]])
    over = [f"{row[0]} at a {row[1]}" for row in rows if float(row[3]) > float(row[5])]
    verdict = ("Every figure is within the block's share." if not over
               else "The block's share is exceeded on " + ", ".join(over) + ".")
    return fragment("drop", [
        f"The static drop inside the block at the virus power, with ideal supplies at the taps, "
        f"is given in the table below from sign-off run {run_name(power)}. The clock cells are the "
        f"{clock_count:,} buffers, inverters and clock gates that the two clock ports reach. The "
        f"share is the block's part of the limit at the virus power. {verdict}",
        table(["Rail", "Worst at", "Drop (mV)", "Drop (%)", f"At {LIMIT_LOAD} x (mV)", "Share (%)",
               "x, y (um)", "Instance"], rows),
    ])


def map_fragment(power, results, layout):
    dx0, dy0, dx1, dy1 = layout.die
    step = (dx1 - dx0) / MAP_COLUMNS
    header = ["Rail", "Band"] + [f"{grouped(dx0 + k * step, 0)}" for k in range(MAP_COLUMNS)]
    names = {0: "south", MAP_ROWS - 1: "north"}
    rows = []
    for net in ("VDD", "VSS"):
        tiles = results[net][2]
        for band in reversed(range(MAP_ROWS)):
            rows.append([net, names.get(band, "middle")] + [mv(tiles[(band, k)]) for k in range(MAP_COLUMNS)])
    return fragment("map", [
        f"The table below is a coarse map of the worst drop in mV at the virus power, from sign-off "
        f"run {run_name(power)}. The die is cut into {MAP_COLUMNS} columns, headed by their west "
        f"edge in um, and into a south, middle and north band of equal height.",
        table(header, rows),
    ])


def clocks_fragment(timing, clock_table):
    rows = []
    for mode in MODES:
        for clock in MODES[mode]:
            first = clock_table[(mode, CORNERS[0])][clock]
            for corner in CORNERS:
                figures = clock_table[(mode, corner)][clock]
                rows.append([clock, first["port"], mode, corner, f"{figures['registers']:,}",
                             f"{figures['mean']:.3f}", f"{figures['min']:.3f}", f"{figures['max']:.3f}"])
    slack_rows = []
    for mode in MODES:
        for corner in CORNERS:
            slack_rows.append([mode, corner, f"{timing.figure(f'setup_slack_{mode}_{corner}_ns'):.3f}",
                               f"{timing.figure(f'hold_slack_{mode}_{corner}_ns'):.3f}"])
    return fragment("clocks", [
        f"The insertion delay from each clock port to the clock pins of its registers is given "
        f"in the table below, from sign-off run {run_name(timing)}, with propagated clocks and "
        f"extracted parasitics. The mean is the reference of the port budgets.",
        table(["Clock", "Port", "Mode", "Corner", "Registers", "Mean (ns)", "Min (ns)", "Max (ns)"], rows),
        f"The worst slack of the same run in each mode and corner is given in the table below. "
        f"The registers on port paths lie within {timing.figure('port_skew_ns'):.3f} ns of their "
        f"clock's mean arrival.",
        table(["Mode", "Corner", "Setup slack (ns)", "Hold slack (ns)"], slack_rows),
    ])


def scan_fragment(chains, layout, shift_period_ns):
    rows = []
    for chain in chains:
        pins = []
        for port in (f"scan_in[{chain['number']}]", f"scan_out[{chain['number']}]"):
            edge, position = layout.edge(port, layout.pins[port]["shapes"][0][1])
            pins.append(f"{edge} {grouped(position)}")
        rows.append([str(chain["number"]), chain["clock"], f"{chain['length']:,}", pins[0], pins[1],
                     f"{chain['length'] * shift_period_ns / 1e3:.2f}"])
    total = sum(chain["length"] for chain in chains)
    return fragment("scan", [
        f"The {len(chains)} chains of the layout hold {total:,} scan flops, as given in the table "
        f"below. The pins are given by edge and position in um, and the load time is one full "
        f"shift of the chain at the {1e3 / shift_period_ns:g} MHz shift clock.",
        table(["Chain", "Clock", "Flops", "scan_in", "scan_out", "Load (us)"], rows),
    ])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", default="build/flow/9_final.def")
    parser.add_argument("--timing", default="build/signoff/acq_engine")
    parser.add_argument("--power", default="build/signoff/acq_engine")
    parser.add_argument("--scan", default="build/flow/scan_chains.rpt")
    parser.add_argument("--shift-period-ns", type=float, default=50.0)
    parser.add_argument("--output", default="doc/integration_tables.rst")
    options = parser.parse_args()

    try:
        if not Path(options.layout).is_file():
            raise InputError(f"no layout {options.layout}")
        layout_hash = sha256(options.layout)
        layout_path = os.path.normpath(options.layout)
        timing = Run(options.timing, ["slack", "clocks"], layout_path, layout_hash)
        power  = Run(options.power, ["power", "ir"], layout_path, layout_hash)
        layout = Layout(options.layout)

        taps, currents, results = {}, {}, {}
        power_mw = power.figure("power_mw")
        corner = power_corner(power)
        clock_cells = {}
        for port in ("clk_acq", "clk_fe"):
            clock_cells.update(layout.clock_cells(port))
        for net in ("VDD", "VSS"):
            taps[net] = tap_boxes(power, net, layout)
            currents[net] = tap_currents(power, net, taps[net])
            # Every figure read is held to the run's own summary, within its
            # rounding, so that a file of another run or format cannot pass.
            expected = power_mw / 1e3 / SUPPLY_VOLTS
            if abs(sum(currents[net]) - expected) > 0.01 * expected:
                raise InputError(f"the taps of {net} carry {sum(currents[net]) * 1e3:.2f} mA, not the "
                                 f"{expected * 1e3:.2f} mA of {power_mw:.1f} mW at {SUPPLY_VOLTS} V")
            results[net] = drops(power, net, clock_cells, layout)
        stated = power.figure("ir_drop_mv")
        measured = max(results[net][0][0] for net in results) * 1e3
        if abs(stated - measured) > 0.01:
            raise InputError(f"the worst drop read, {measured:.3f} mV, is not the run's {stated:.3f} mV")

        clock_table = {(mode, corner): arrivals(timing, mode, corner) for mode in MODES for corner in CORNERS}
        chains = scan_chains(options.scan, layout)
    except InputError as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1

    origin = (f"Generated by doc/integration_tables.py from the layout {options.layout} "
              f"(SHA-256 {layout_hash[:16]}), the timing of sign-off run {options.timing}, the power "
              f"and IR drop of sign-off run {options.power} and the scan chains of {options.scan}. "
              f"Run the generator again rather than edit this file.")
    lines = [
        "..",
        "   " + "=" * 74,
        "   integration_tables.rst : layout figures for the integration notes",
        "   " + "=" * 74,
        "",
        "..",
    ]
    lines += ["   " + line for line in wrap(origin, 75)]
    lines.append("")
    lines += sources_fragment(layout, layout_hash, timing, power, options.scan)
    lines += outline_fragment(layout)
    lines += pins_fragment(layout)
    lines += layers_fragment(layout)
    lines += taps_fragment(power, taps, currents, power_mw, corner, layout)
    lines += drop_fragment(power, results, len(clock_cells))
    lines += map_fragment(power, results, layout)
    lines += clocks_fragment(timing, clock_table)
    lines += scan_fragment(chains, layout, options.shift_period_ns)
    Path(options.output).write_text("\n".join(lines).rstrip() + "\n")
    print(f"integration_tables: wrote {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
