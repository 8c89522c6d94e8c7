#!/usr/bin/env python3
# ============================================================================
# grid_current.py : current density of the supply grid
# ============================================================================
import argparse
import math
import os
import re
import sys
from collections import defaultdict

# The solve is a chain of vector steps too short to gain from threads.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_limits  # noqa: E402

RAILS = ("VDD", "VSS")
SUPPLY_VOLTS = 1.2
LOAD_TOLERANCE = 0.01
SOLVE_TOLERANCE = 1e-9
SOLVE_ITERATIONS = 200000
BIN_UM = 50.0
TOUCH_UM = 0.001
DIRECTIONS = {
    "Metal1": "horizontal", "Metal2": "vertical", "Metal3": "horizontal", "Metal4": "vertical",
    "Metal5": "horizontal", "TopMetal1": "vertical", "TopMetal2": "horizontal",
}
ORIENTATIONS = {"N", "S", "FN", "FS"}


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
class Shape:
    def __init__(self, layer, box, kind, owner=None):
        self.layer = layer
        self.box = box
        self.kind = kind
        self.owner = owner

    def contains(self, x, y, margin=TOUCH_UM):
        x0, y0, x1, y1 = self.box
        return x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin

    def width_across(self, horizontal):
        x0, y0, x1, y1 = self.box
        return (y1 - y0) if horizontal else (x1 - x0)

    def length(self):
        x0, y0, x1, y1 = self.box
        return (x1 - x0) if self.horizontal else (y1 - y0)


class Index:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, item, box):
        x0, y0, x1, y1 = box
        for bx in range(int(math.floor(x0 / BIN_UM)), int(math.floor(x1 / BIN_UM)) + 1):
            for by in range(int(math.floor(y0 / BIN_UM)), int(math.floor(y1 / BIN_UM)) + 1):
                self.bins[(bx, by)].append(item)

    def near(self, x, y):
        return self.bins.get((int(math.floor(x / BIN_UM)), int(math.floor(y / BIN_UM))), [])

    def within(self, box):
        x0, y0, x1, y1 = box
        found = {}
        for bx in range(int(math.floor(x0 / BIN_UM)), int(math.floor(x1 / BIN_UM)) + 1):
            for by in range(int(math.floor(y0 / BIN_UM)), int(math.floor(y1 / BIN_UM)) + 1):
                for item in self.bins.get((bx, by), []):
                    found[id(item)] = item
        return list(found.values())


class Via:
    def __init__(self, name, lower, upper, cut, cuts, x, y):
        self.name = name
        self.lower = lower
        self.upper = upper
        self.cut = cut
        self.cuts = cuts
        self.x = x
        self.y = y


# ----------------------------------------------------------------------------
# DEF and LEF
# ----------------------------------------------------------------------------
def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CannotRun(f"{path} has no UNITS DISTANCE MICRONS")
    dbu = float(units.group(1))

    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            vias_match = re.match(r"- (\S+) (.*)$", statement)
            if not vias_match:
                raise CannotRun(f"{path}: via definition not parsed: {statement[:80]}")
            name, body = vias_match.groups()
            fields = dict(re.findall(r"\+ (\w+) ([^+]*)", body))
            needed = ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")
            if any(key not in fields for key in needed) or "ORIGIN" in fields or "OFFSET" in fields:
                raise CannotRun(f"{path}: via {name} is not a plain cut array: {statement[:120]}")
            lower, cut, upper = fields["LAYERS"].split()
            rows, columns = (int(value) for value in fields.get("ROWCOL", "1 1").split())
            vias[name] = (lower, cut, upper, rows * columns)

    components = {}
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS")
    for match in re.finditer(r"- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", section.group(2)):
        name, master, x, y, orientation = match.groups()
        components[name.replace("\\", "")] = (master, float(x) / dbu, float(y) / dbu, orientation)
    if len(components) != int(section.group(1)):
        raise CannotRun(f"{path}: {len(components)} of {section.group(1)} components parsed")

    wires = {rail: [] for rail in RAILS}
    placed = {rail: [] for rail in RAILS}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no SPECIALNETS")
    for block in section.group(1).split("\n    - ")[1:]:
        rail = block.split()[0]
        if rail not in RAILS:
            continue
        for number, piece in enumerate(re.split(r"\+ ROUTED |NEW ", block)[1:]):
            piece = " ".join(piece.split()).rstrip(" ;")
            wire = re.match(r"(\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$", piece)
            via = re.match(r"(\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) (\S+)$", piece)
            if wire:
                layer, width, x0, y0, x1, y1 = wire.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                half = float(width) / dbu / 2
                x0, y0, x1, y1 = (float(value) / dbu for value in (x0, y0, x1, y1))
                if y0 == y1:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                elif x0 == x1:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                else:
                    raise CannotRun(f"{path}: {rail} wire is not straight: {piece}")
                wires[rail].append(Shape(layer, box, "wire"))
            elif via:
                layer, width, x, y, name = via.groups()
                if name not in vias:
                    raise CannotRun(f"{path}: {rail} uses via {name}, which VIAS does not define")
                lower, cut, upper, cuts = vias[name]
                x, y = float(x) / dbu, float(y) / dbu
                placed[rail].append(Via(name, lower, upper, cut, cuts, x, y))
            else:
                raise CannotRun(f"{path}: {rail} routing not parsed: {piece[:100]}")
    for rail in RAILS:
        if not wires[rail] or not placed[rail]:
            raise CannotRun(f"{path}: {rail} has no wires or no vias")
    return wires, placed, components


def read_lef_supplies(path, masters=None):
    # size and supply pin rectangles of each macro in a LEF file
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    found = {}
    for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S):
        master, body = macro.groups()
        if masters is not None and master not in masters:
            continue
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
        if not size:
            raise CannotRun(f"{path}: {master} has no SIZE")
        boxes = []
        for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1(?=\s)", body, re.M | re.S):
            name, pin_body = pin.groups()
            use = re.search(r"USE (POWER|GROUND) ;", pin_body)
            if not use:
                continue
            net = "VDD" if use.group(1) == "POWER" else "VSS"
            layer = None
            for line in pin_body.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    boxes.append((net, name, layer, tuple(float(value) for value in words[1:5])))
        found[master] = (float(size.group(1)), float(size.group(2)), boxes)
    return found


def place_box(box, x, y, width, height, orientation):
    x0, y0, x1, y1 = box
    if orientation == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orientation == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orientation == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)


def read_resistances(path):
    # sheet resistance of each routing layer and resistance of one cut
    resistances = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if line.startswith("LAYER ") and len(words) == 2:
                layer = words[1]
            elif line.startswith("END "):
                layer = None
            elif layer and words[:2] == ["RESISTANCE", "RPERSQ"]:
                resistances[layer] = float(words[2])
            elif layer and words[:1] == ["RESISTANCE"] and len(words) == 2:
                resistances[layer] = float(words[1])
    return resistances


def read_power(path):
    watts = {}
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header[:1] != ["instance"] or header[-1:] != ["total_w"]:
                raise CannotRun(f"{path} does not start with instance ... total_w")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    raise CannotRun(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
                try:
                    value = float(fields[-1])
                except ValueError:
                    raise CannotRun(f"{path} line {number}: power is not a number")
                if not math.isfinite(value) or value < 0:
                    raise CannotRun(f"{path} line {number}: power is not a finite positive number")
                watts[fields[0].replace("\\", "")] = value
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    if not watts:
        raise CannotRun(f"{path} lists no instance")
    return watts


def read_taps(path):
    taps = {rail: [] for rail in RAILS}
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"^sources\.(\w+)\s*=\s*\[(.*)\]\s*$", line)
                if not match:
                    continue
                if match.group(1) not in taps:
                    raise CannotRun(f"{path}: taps of an unknown net {match.group(1)}")
                for layer, x, y in re.findall(r'\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]', match.group(2)):
                    taps[match.group(1)].append((layer, float(x), float(y)))
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    for rail in RAILS:
        if not taps[rail]:
            raise CannotRun(f"{path} gives no tap of {rail}")
    return taps


# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
# Each cell draws its current from the rail under its supply pin, at the
# middle of the cell. Each memory draws from its supply pin shapes.
def place_loads(components, watts, cell_lef, memory_folder, factor):
    missing = [name for name in watts if name not in components]
    if missing:
        raise CannotRun(f"{len(missing)} instances of the power file are not in the layout, such as {missing[0]}")
    masters = {components[name][0] for name, value in watts.items()
               if value > 0 or components[name][0].startswith("RM_IHPSG13_")}
    memories = {master for master in masters if master.startswith("RM_IHPSG13_")}
    views = read_lef_supplies(cell_lef, masters - memories)
    for master in sorted(memories):
        views.update(read_lef_supplies(os.path.join(memory_folder, master + ".lef"), {master}))
    unknown = sorted(masters - set(views))
    if unknown:
        raise CannotRun(f"no LEF view of {', '.join(unknown)}")

    cells = {rail: [] for rail in RAILS}
    macros = {rail: [] for rail in RAILS}
    macro_shapes = {rail: [] for rail in RAILS}
    total = 0.0
    for name, value in watts.items():
        master, x, y, orientation = components[name]
        if value == 0 and master not in memories:
            continue
        if orientation not in ORIENTATIONS:
            raise CannotRun(f"{name} has orientation {orientation}")
        width, height, boxes = views[master]
        amps = value * factor / SUPPLY_VOLTS
        total += value * factor
        if master in memories:
            for net, pin, layer, box in boxes:
                macro_shapes[net].append(Shape(layer, place_box(box, x, y, width, height, orientation), "memory pin", name))
            for rail in RAILS:
                macros[rail].append((name, amps))
            continue
        for rail in RAILS:
            rails = [box for net, pin, layer, box in boxes if net == rail and layer == "Metal1"
                     and box[0] <= 0 and box[2] >= width]
            if not rails:
                raise CannotRun(f"{master} has no {rail} rail across the cell")
            placed = place_box(rails[0], x, y, width, height, orientation)
            cells[rail].append((name, x + width / 2, (placed[1] + placed[3]) / 2, amps))
    return cells, macros, macro_shapes, total


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def judge_rail(wire_edges, via_edges, flow):
    pieces = []
    for number, (first, second, conductance, shape, middle) in enumerate(wire_edges):
        width = shape.width_across(shape.horizontal)
        milliamps = abs(flow[number]) * 1e3
        limit = current_limits.wire_limit_ma(shape.layer, width)
        if shape.horizontal:
            where = (middle, (shape.box[1] + shape.box[3]) / 2)
        else:
            where = ((shape.box[0] + shape.box[2]) / 2, middle)
        pieces.append((milliamps / limit, shape.kind, shape.layer, f"{width:.2f} um", where, milliamps, limit))
    offset = len(wire_edges)
    for number, (first, second, conductance, via) in enumerate(via_edges):
        milliamps = abs(flow[offset + number]) * 1e3
        limit = current_limits.cut_limit_ma(via.cut, via.cuts)
        size = f"{via.cuts} cut" + ("s" if via.cuts != 1 else "")
        pieces.append((milliamps / limit, "via array", via.cut, size, (via.x, via.y), milliamps, limit))
    return pieces


# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------
class Network:
    def __init__(self):
        self.index = {}
        self.parent = []

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.index[key]

    def root(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def merge(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def nm(value):
    return int(round(value * 1000))


def build_rail(rail, wires, vias, macro_shapes, cells, macros, taps, resistances, tap_um=None):
    network = Network()
    shapes = wires + macro_shapes
    index = defaultdict(Index)
    for number, shape in enumerate(shapes):
        shape.number = number
        shape.points = set()
        x0, y0, x1, y1 = shape.box
        if abs((x1 - x0) - (y1 - y0)) < 1e-6:
            shape.horizontal = DIRECTIONS[shape.layer] == "horizontal"
        else:
            shape.horizontal = (x1 - x0) > (y1 - y0)
        shape.points.update((nm(x0), nm(x1)) if shape.horizontal else (nm(y0), nm(y1)))
        index[shape.layer].add(shape, shape.box)

    def holders(layer, x, y):
        return [shape for shape in index[layer].near(x, y) if shape.contains(x, y, TOUCH_UM)]

    def point(shape, x, y):
        coordinate = nm(x) if shape.horizontal else nm(y)
        shape.points.add(coordinate)
        return network.node(("shape", shape.number, coordinate))

    # vias join the shapes that hold their middle, or pads of their own
    via_edges = []
    for via in vias:
        ends = []
        for layer in (via.lower, via.upper):
            found = holders(layer, via.x, via.y)
            if found:
                nodes = [point(shape, via.x, via.y) for shape in found]
                for other in nodes[1:]:
                    network.merge(nodes[0], other)
                ends.append(nodes[0])
            else:
                ends.append(network.node(("pad", layer, nm(via.x), nm(via.y))))
        via_edges.append((ends[0], ends[1], via.cuts / resistances[via.cut], via))

    # overlapping shapes of one layer are one piece of metal
    for shape in shapes:
        for other in index[shape.layer].near(*shape.box[:2]) + index[shape.layer].near(*shape.box[2:]):
            if other.number <= shape.number:
                continue
            x0 = max(shape.box[0], other.box[0])
            y0 = max(shape.box[1], other.box[1])
            x1 = min(shape.box[2], other.box[2])
            y1 = min(shape.box[3], other.box[3])
            if x0 <= x1 + TOUCH_UM and y0 <= y1 + TOUCH_UM:
                network.merge(point(shape, (x0 + x1) / 2, (y0 + y1) / 2), point(other, (x0 + x1) / 2, (y0 + y1) / 2))

    # cell loads on the rail under each cell
    load = defaultdict(float)
    for name, x, y, amps in cells:
        found = [shape for shape in holders("Metal1", x, y) if shape.kind == "wire"]
        if not found:
            raise CannotRun(f"no {rail} rail under the cell {name} at ({x:.3f}, {y:.3f})")
        load[point(found[0], x, y)] += amps

    # taps: the strap under each tap square is held at the supply
    tap_spans = []
    for layer, x, y in taps:
        found = holders(layer, x, y)
        if not found:
            raise CannotRun(f"no {rail} {layer} strap under the tap at ({x:.3f}, {y:.3f})")
        strap = max(found, key=lambda shape: shape.width_across(shape.horizontal))
        half = (tap_um or strap.width_across(strap.horizontal)) / 2
        low = nm((x if strap.horizontal else y) - half)
        high = nm((x if strap.horizontal else y) + half)
        strap.points.update((low, high))
        tap_spans.append((strap, low, high))

    # chains along each shape
    wire_edges = []
    for shape in shapes:
        coordinates = sorted(shape.points)
        width = shape.width_across(shape.horizontal)
        sheet = resistances[shape.layer]
        for start, end in zip(coordinates, coordinates[1:]):
            first = network.node(("shape", shape.number, start))
            second = network.node(("shape", shape.number, end))
            length = (end - start) / 1000.0
            if length < 0.001:
                network.merge(first, second)
                continue
            wire_edges.append((first, second, width / (sheet * length), shape, (start + end) / 2000.0))

    # memories draw their current along the pin shapes that vias reach
    for name, amps in macros:
        reached = [shape for shape in macro_shapes if shape.owner == name and len(shape.points) > 2]
        if not reached:
            raise CannotRun(f"no via reaches a {rail} pin of the memory {name}")
        total = sum(shape.length() for shape in reached)
        for shape in reached:
            coordinates = sorted(shape.points)
            share = amps * shape.length() / total
            span = (coordinates[-1] - coordinates[0]) / 1000.0
            for position, coordinate in enumerate(coordinates):
                before = coordinates[position] - coordinates[position - 1] if position else 0
                after = coordinates[position + 1] - coordinates[position] if position + 1 < len(coordinates) else 0
                load[network.node(("shape", shape.number, coordinate))] += share * (before + after) / 2000.0 / span

    fixed = {}
    for number, (strap, low, high) in enumerate(tap_spans):
        for coordinate in strap.points:
            if low <= coordinate <= high:
                fixed[network.node(("shape", strap.number, coordinate))] = number
    return network, wire_edges, via_edges, load, fixed

# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------
def solve_rail(network, wire_edges, via_edges, load, fixed):
    roots = numpy.array([network.root(node) for node in range(len(network.parent))])
    unique, compact = numpy.unique(roots, return_inverse=True)
    count = len(unique)
    edges = wire_edges + via_edges
    first = compact[numpy.array([edge[0] for edge in edges])]
    second = compact[numpy.array([edge[1] for edge in edges])]
    conductance = numpy.array([edge[2] for edge in edges])
    if not numpy.all(numpy.isfinite(conductance)) or numpy.any(conductance <= 0):
        raise CannotRun("a piece has no finite positive conductance")

    held = numpy.zeros(count, dtype=bool)
    tap_of = numpy.full(count, -1)
    for node, tap in fixed.items():
        held[compact[node]] = True
        tap_of[compact[node]] = tap
    current = numpy.zeros(count)
    for node, amps in load.items():
        current[compact[node]] += amps
    if numpy.any(current[held] > 0):
        raise CannotRun("a load stands on a tap")

    # pieces that reach no tap
    parent = list(range(count))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for one, other in zip(first.tolist(), second.tolist()):
        one, other = find(one), find(other)
        if one != other:
            parent[max(one, other)] = min(one, other)
    component = numpy.array([find(node) for node in range(count)])
    fed = numpy.isin(component, numpy.unique(component[held]))
    if numpy.any(current[~fed] > 0):
        raise CannotRun(f"{int(numpy.sum(current[~fed] > 0))} loads reach no tap")

    free = fed & ~held
    number = numpy.full(count, -1)
    number[free] = numpy.arange(int(free.sum()))
    size = int(free.sum())
    diagonal = numpy.zeros(size)
    for ends, others in ((first, second), (second, first)):
        mask = free[ends] & (fed[others])
        numpy.add.at(diagonal, number[ends[mask]], conductance[mask])
    inner = free[first] & free[second]
    rows, columns, values = number[first[inner]], number[second[inner]], conductance[inner]
    right = current[free]

    def apply(vector):
        return diagonal * vector - (numpy.bincount(rows, values * vector[columns], size)
                                    + numpy.bincount(columns, values * vector[rows], size))

    # conjugate gradients with a diagonal preconditioner
    solution = numpy.zeros(size)
    residual = right.copy()
    scaled = residual / diagonal
    direction = scaled.copy()
    product = residual @ scaled
    target = 0.01 * SOLVE_TOLERANCE * numpy.linalg.norm(right)
    iterations = 0
    while numpy.linalg.norm(residual) > target and iterations < SOLVE_ITERATIONS:
        applied = apply(direction)
        step = product / (direction @ applied)
        solution += step * direction
        residual -= step * applied
        scaled = residual / diagonal
        following = residual @ scaled
        direction = scaled + (following / product) * direction
        product = following
        iterations += 1
    error = numpy.linalg.norm(right - apply(solution)) / numpy.linalg.norm(right)
    if not error <= SOLVE_TOLERANCE:
        raise CannotRun(f"the solve did not converge: relative residual {error:.2e} after {iterations} iterations")

    drop = numpy.zeros(count)
    drop[free] = solution
    flow = conductance * (drop[first] - drop[second])
    taps = defaultdict(float)
    for ends, others, sign in ((first, second, 1.0), (second, first, -1.0)):
        mask = held[ends] & ~held[others]
        for tap, amps in zip(tap_of[ends[mask]].tolist(), (-sign * flow[mask]).tolist()):
            taps[tap] += amps
    return {
        "nodes": count, "free": size, "iterations": iterations, "residual": error,
        "flow": flow, "worst_drop": float(drop.max()), "taps": taps,
        "loads": float(current.sum()), "floating": int(numpy.sum(~fed)),
        "compact": compact, "first": first, "second": second, "load": current, "held": held,
    }

# ----------------------------------------------------------------------------
# Lateral and own current
# ----------------------------------------------------------------------------
# A run is the stretch of one wire between two connections, where a
# connection is any node with a via, a tap, a branch or a joint to another
# layer's shape, or the dead end of a wire. Only cell loads sit inside a run.
# Of the current in a wire piece, the lateral part is the current that
# enters the run at one connection and leaves it at the other, and the own
# part is the rest, drawn by the cells of the run. A via array hands its
# current to its landing, the first node beyond it that is not the bare pad
# of a via stack. Its own part is its share, in proportion to the current
# that arrives there, of the load that the landing feeds directly (cells on
# the landing node and the own loads of the runs that leave it). The rest
# passes on to other vias or through a run to a further connection. A piece
# is called lateral when the lateral part is the larger.
class Runs:
    def __init__(self, wire_edges, via_edges, result):
        self.wires = len(wire_edges)
        self.layers = [edge[3].layer for edge in wire_edges] + [None] * len(via_edges)
        self.first = result["first"]
        self.second = result["second"]
        self.forward = -result["flow"]
        self.load = result["load"]
        self.held = result["held"]
        ends = numpy.concatenate([self.first, self.second])
        edges = numpy.concatenate([numpy.arange(len(self.first))] * 2)
        order = numpy.argsort(ends, kind="stable")
        self.edges = edges[order]
        self.starts = numpy.searchsorted(ends[order], numpy.arange(len(self.load) + 1))

    def incident(self, node):
        return self.edges[self.starts[node]:self.starts[node + 1]].tolist()

    def other_end(self, edge, node):
        return int(self.second[edge]) if self.first[edge] == node else int(self.first[edge])

    def inflow(self, node, edge):
        # current from the node into the edge
        return float(self.forward[edge]) if self.first[edge] == node else -float(self.forward[edge])

    def interior(self, node):
        edges = self.incident(node)
        return (not self.held[node] and len(edges) == 2 and all(edge < self.wires for edge in edges)
                and self.layers[edges[0]] == self.layers[edges[1]])

    def walk(self, edge, start):
        # from one end of a wire piece along its run to the far connection
        node = self.other_end(edge, start)
        inner = []
        seen = {start}
        while self.interior(node) and node not in seen:
            seen.add(node)
            inner.append(node)
            edge = [other for other in self.incident(node) if other != edge][0]
            node = self.other_end(edge, node)
        return node, edge, inner

    def run(self, edge):
        west, west_edge, west_inner = self.walk(edge, int(self.second[edge]))
        east, east_edge, east_inner = self.walk(edge, int(self.first[edge]))
        into_west = self.inflow(west, west_edge)
        into_east = self.inflow(east, east_edge)
        through = 0.0 if west == east else max(0.0, -min(into_west, into_east))
        own_load = float(sum(self.load[node] for node in set(west_inner + east_inner)))
        return west, east, through, own_load

    def landing(self, edge):
        # the node that a via array hands its current to, past bare pads
        node = int(self.second[edge]) if self.forward[edge] >= 0 else int(self.first[edge])
        seen = set()
        while not self.held[node] and self.load[node] == 0 and node not in seen:
            edges = self.incident(node)
            if len(edges) != 2 or any(other < self.wires for other in edges):
                break
            seen.add(node)
            edge = edges[0] if edges[1] == edge else edges[1]
            node = self.other_end(edge, node)
        return node

    def direct_share(self, node):
        # share of the current arriving at a node that its own loads take
        leaving = float(self.load[node])
        direct = float(self.load[node])
        for edge in self.incident(node):
            out = self.inflow(node, edge)
            if out <= 0:
                continue
            leaving += out
            if edge < self.wires:
                far, far_edge, _ = self.walk(edge, node)
                direct += max(0.0, out + min(0.0, self.inflow(far, far_edge)))
        return direct / leaving if leaving > 0 else 0.0


def node_places(network, shapes, compact):
    places = {}
    for key, node in network.index.items():
        if key[0] == "shape":
            shape = shapes[key[1]]
            middle = ((shape.box[1] + shape.box[3]) / 2) if shape.horizontal else ((shape.box[0] + shape.box[2]) / 2)
            place = (key[2] / 1000.0, middle) if shape.horizontal else (middle, key[2] / 1000.0)
        else:
            place = (key[2] / 1000.0, key[3] / 1000.0)
        places.setdefault(int(compact[network.root(node)]), (place, key[1] if key[0] == "pad" else shapes[key[1]].layer))
    return places


def explain_rail(rail, network, shapes, wire_edges, via_edges, result, pieces, threshold):
    runs = Runs(wire_edges, via_edges, result)
    places = node_places(network, shapes, result["compact"])
    rows = []
    for number, piece in enumerate(pieces):
        ratio, kind, layer, size, where, milliamps, limit = piece
        if ratio <= threshold:
            continue
        if number < runs.wires:
            west, east, through, own_load = runs.run(number)
            lateral = min(through * 1e3, milliamps)
            ends = sorted([places[west][0], places[east][0]])
            span = f"({ends[0][0]:.2f}, {ends[0][1]:.2f}) to ({ends[1][0]:.2f}, {ends[1][1]:.2f})"
            run_load = f"{own_load * 1e3:.4f}"
        else:
            node = runs.landing(number)
            own = milliamps * runs.direct_share(node)
            lateral = milliamps - own
            (x, y), landing_layer = places[node]
            span = f"lands on {landing_layer} at ({x:.2f}, {y:.2f})"
            run_load = f"{float(runs.load[node]) * 1e3:.4f}"
        own = milliamps - lateral
        group = "lateral" if lateral >= own else "own"
        rows.append((ratio, rail, kind, layer, size, where, milliamps, own, lateral, group, run_load, span))
    return rows

# ----------------------------------------------------------------------------
# Bad layout
# ----------------------------------------------------------------------------
# A copy of a layout whose via array of one rail, cut layer and place keeps
# a single cut. The array gets a definition of its own.
def cut_via(arguments):
    with open(arguments.input) as stream:
        text = stream.read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    x, y = (str(round(value * dbu)) for value in arguments.at)
    start = text.index(f"\n    - {arguments.rail} ", text.index("\nSPECIALNETS"))
    end = text.index("\nEND SPECIALNETS", start)
    following = text.find("\n    - ", start + 1, end)
    end = end if following < 0 else following

    definitions = dict(re.findall(r"^    - (\S+) (\+ VIARULE .*?;)$", text, re.M))
    pattern = re.compile(rf"(?:NEW|\+ ROUTED) \w+ 0 \+ SHAPE \w+ \( {x} {y} \) (\S+)")
    found = [match for match in pattern.finditer(text, start, end)
             if re.search(rf"\+ LAYERS \w+ {arguments.cut} \w+", definitions.get(match.group(1), ""))]
    if len(found) != 1:
        print(f"cut: {len(found)} {arguments.cut} arrays of {arguments.rail} at {arguments.at}, not one")
        return 1
    match = found[0]
    name = match.group(1)
    if "ROWCOL" not in definitions[name]:
        print(f"cut: {name} has one cut already")
        return 1
    single = name + "_single_cut"
    definition = re.sub(r"\+ ROWCOL \d+ \d+", "+ ROWCOL 1 1", definitions[name])

    count = re.search(r"^VIAS (\d+) ;", text, re.M)
    text = text[:match.start(1)] + single + text[match.end(1):]
    text = text.replace(count.group(0), f"VIAS {int(count.group(1)) + 1} ;", 1)
    text = text.replace("\nEND VIAS", f"\n    - {single} {definition}\nEND VIAS", 1)
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"cut: the {arguments.rail} {arguments.cut} array {name} at ({arguments.at[0]:.2f}, {arguments.at[1]:.2f}) "
          f"keeps one cut in {arguments.output}")
    return 0


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def run_check(arguments):
    lines = []
    failures = []
    differences = current_limits.check_kit(arguments.tech_lef)
    if differences:
        raise CannotRun("; ".join(differences))
    resistances = read_resistances(arguments.tech_lef)
    for layer in list(current_limits.WIRE_MA_PER_UM) + list(current_limits.CUT_MA):
        if layer not in resistances:
            raise CannotRun(f"{arguments.tech_lef} gives no resistance of {layer}")

    wires, vias, components = read_def(arguments.def_file)
    watts = read_power(arguments.power)
    cells, macros, macro_shapes, total = place_loads(components, watts, arguments.cell_lef, arguments.memories,
                                                     arguments.factor)
    taps = read_taps(arguments.taps)
    load_ma = total / SUPPLY_VOLTS * 1e3

    lines.append(f"Current density of the supply grid, {arguments.label}")
    lines.append(f"load {total * 1e3:.3f} mW ({arguments.factor:g} times the virus power of {len(watts)} instances), "
                 f"{load_ma:.3f} mA a rail at {SUPPLY_VOLTS} V")
    lines.append(f"limits at {current_limits.JUNCTION_CELSIUS:g} C: {current_limits.DERATING:.3f} times the figures "
                 f"at {current_limits.SPECIFIED_CELSIUS:g} C")
    everything = []
    explained = []
    for rail in RAILS:
        network, wire_edges, via_edges, load, fixed = build_rail(
            rail, wires[rail], vias[rail], macro_shapes[rail], cells[rail], macros[rail], taps[rail], resistances,
            arguments.tap_um)
        result = solve_rail(network, wire_edges, via_edges, load, fixed)
        pieces = judge_rail(wire_edges, via_edges, result["flow"])
        everything += [(piece[0], rail) + piece[1:] for piece in pieces]
        if arguments.explain is not None:
            explained += explain_rail(rail, network, wires[rail] + macro_shapes[rail], wire_edges, via_edges,
                                      result, pieces, arguments.explain)

        lines.append("")
        lines.append(f"{rail}: {result['nodes']} nodes, {len(wire_edges)} wire pieces, {len(via_edges)} via arrays, "
                     f"{len(cells[rail])} cells and {len(macros[rail])} memories, {result['floating']} nodes of "
                     f"unconnected metal; solved in {result['iterations']} iterations to a relative residual of "
                     f"{result['residual']:.1e}")
        lines.append(f"{rail} worst drop {result['worst_drop'] * 1e3:.3f} mV "
                     f"({result['worst_drop'] / SUPPLY_VOLTS * 100:.3f}% of {SUPPLY_VOLTS} V)")
        tap_total = 0.0
        tap_words = []
        for number, (layer, x, y) in enumerate(taps[rail]):
            milliamps = result["taps"].get(number, 0.0) * 1e3
            tap_total += milliamps
            tap_words.append(f"x {x:.0f}: {milliamps:.3f}")
        lines.append(f"{rail} taps (mA): " + ", ".join(tap_words))
        lines.append(f"{rail} taps together {tap_total:.3f} mA against the load of {load_ma:.3f} mA "
                     f"({(tap_total - load_ma) / load_ma * 100:+.4f}%)")
        if abs(tap_total - load_ma) > LOAD_TOLERANCE * load_ma:
            failures.append(f"{rail} taps carry {tap_total:.3f} mA, not the load of {load_ma:.3f} mA within 1%")

        present = {(piece[1] == "via array", piece[2]) for piece in pieces}
        expected = {(False, shape.layer) for shape in wires[rail]} | {(True, via.cut) for via in vias[rail]}
        for is_via, layer in sorted(expected - present):
            failures.append(f"{rail} has {layer} in the layout but no solved piece on it")
        lines.append(f"{'rail':5} {'layer':10} {'piece':11} {'size':10} {'pieces':>7} {'worst ratio':>11} "
                     f"{'current mA':>11} {'limit mA':>9}  where (um)")
        for is_via, layer in sorted(present, key=lambda key: (key[0], key[1])):
            chosen = [piece for piece in pieces if piece[2] == layer and (piece[1] == "via array") == is_via]
            worst = max(chosen, key=lambda piece: piece[0])
            lines.append(f"{rail:5} {layer:10} {worst[1]:11} {worst[3]:10} {len(chosen):7d} {worst[0]:11.4f} "
                         f"{worst[5]:11.4f} {worst[6]:9.4f}  ({worst[4][0]:.2f}, {worst[4][1]:.2f})")

    everything.sort(key=lambda piece: piece[0], reverse=True)
    lines.append("")
    lines.append("Ten worst pieces")
    lines.append(f"{'rail':5} {'layer':10} {'piece':11} {'size':10} {'ratio':>8} {'current mA':>11} {'limit mA':>9}  where (um)")
    for ratio, rail, kind, layer, size, where, current, limit in everything[:10]:
        lines.append(f"{rail:5} {layer:10} {kind:11} {size:10} {ratio:8.4f} {current:11.4f} {limit:9.4f}  "
                     f"({where[0]:.2f}, {where[1]:.2f})")
    if arguments.explain is not None:
        explained.sort(key=lambda row: row[0], reverse=True)
        lines.append("")
        lines.append(f"Pieces above {arguments.explain:g} of their limits, {len(explained)}: own current is drawn by the "
                     f"cells of the piece's run, or fed directly by a via array at its landing, and lateral current "
                     f"passes from one connection to another")
        lines.append(f"{'rail':5} {'layer':10} {'piece':11} {'size':10} {'ratio':>8} {'current mA':>11} {'own mA':>8} "
                     f"{'lateral mA':>10} {'class':8} {'where (um)':22} {'run load mA':>11}  run (um)")
        for ratio, rail, kind, layer, size, where, current, own, lateral, group, run_load, span in explained:
            place = f"({where[0]:.2f}, {where[1]:.2f})"
            lines.append(f"{rail:5} {layer:10} {kind:11} {size:10} {ratio:8.4f} {current:11.4f} {own:8.4f} "
                         f"{lateral:10.4f} {group:8} {place:22} {run_load:>11}  {span}")
    over = [piece for piece in everything if piece[0] > 1.0]
    for ratio, rail, kind, layer, size, where, current, limit in over[:20]:
        failures.append(f"{rail} {kind} on {layer} ({size}) at ({where[0]:.2f}, {where[1]:.2f}) carries "
                        f"{current:.4f} mA, {ratio:.2f} times its limit of {limit:.4f} mA")
    if len(over) > 20:
        failures.append(f"{len(over) - 20} more pieces over their limits")
    return lines, failures, everything[0]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("def_file")
    check.add_argument("--power", required=True)
    check.add_argument("--taps", required=True)
    check.add_argument("--factor", type=float, required=True)
    check.add_argument("--tech-lef", required=True)
    check.add_argument("--cell-lef", required=True)
    check.add_argument("--memories", required=True)
    check.add_argument("--label", required=True)
    check.add_argument("--report", required=True)
    check.add_argument("--tap-um", type=float,
                       help="length of strap held at the supply at each tap, if not the strap's width")
    check.add_argument("--explain", type=float, metavar="RATIO",
                       help="split the current of every piece above this ratio into own and lateral")
    cut = commands.add_parser("cut")
    cut.add_argument("input")
    cut.add_argument("output")
    cut.add_argument("--rail", choices=RAILS, required=True)
    cut.add_argument("--cut", required=True)
    cut.add_argument("--at", type=float, nargs=2, required=True)
    arguments = parser.parse_args()
    if arguments.command == "cut":
        return cut_via(arguments)

    try:
        lines, failures, worst = run_check(arguments)
    except CannotRun as error:
        write(arguments.report, [f"FAIL grid-current {arguments.label}: {error}"])
        return 2
    lines.append("")
    if failures:
        lines += [f"FAIL grid-current {arguments.label}: {failure}" for failure in failures]
        status = 1
    else:
        ratio, rail, kind, layer, size, where, current, limit = worst
        lines.append(f"PASS grid-current {arguments.label}: every piece within its limit, worst ratio {ratio:.4f} "
                     f"({rail} {kind} on {layer} at ({where[0]:.2f}, {where[1]:.2f}))")
        status = 0
    write(arguments.report, lines)
    return status


def write(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
