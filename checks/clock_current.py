#!/usr/bin/env python3
# ============================================================================
# clock_current.py : average current of the clock-tree wires and vias
# ============================================================================
import argparse
import math
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_limits  # noqa: E402

FAST_SUPPLY_VOLTS = 1.32
CORNERS = ("slow", "typical", "fast")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Keywords of a DEF net that carry no wiring and are skipped with their value
NET_VALUE_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "FREQUENCY", "XTALK", "SHIELDNET"}


class CannotRun(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number")


# ----------------------------------------------------------------------------
# Net list of the timing session
# ----------------------------------------------------------------------------
def read_nets(path):
    periods = defaultdict(list)
    nets = {}
    try:
        with open(path) as stream:
            for line_number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                where = f"{path} line {line_number}"
                if fields[0] == "period" and len(fields) == 5:
                    periods[fields[1]].append((number(fields[4], where), fields[3], fields[2]))
                elif fields[0] == "net" and len(fields) == 17:
                    loads = {}
                    for index, corner in enumerate(CORNERS):
                        total, pins, wire = (number(value, where) for value in fields[6 + 3 * index:9 + 3 * index])
                        loads[corner] = (total, pins, wire)
                    corner = max(CORNERS, key=lambda name: loads[name][0])
                    if fields[2] in nets:
                        raise CannotRun(f"{where}: {fields[2]} is in the trees of both {nets[fields[2]]['clock']} and {fields[1]}")
                    nets[fields[2]] = {
                        "clock": fields[1], "name": fields[2], "driver": fields[3], "master": fields[4],
                        "fanout": int(fields[5]), "loads": loads, "corner": corner,
                        "capacitance": loads[corner][0], "pin capacitance": loads[corner][1],
                        "wire capacitance": loads[corner][2],
                        "transition": min(number(fields[15], where), number(fields[16], where)),
                        "terminals": [],
                    }
                elif fields[0] == "terminal" and len(fields) >= 5 and (len(fields) - 5) % 5 == 0:
                    if fields[1] not in nets:
                        raise CannotRun(f"{where}: terminal of the unlisted net {fields[1]}")
                    shapes = []
                    for index in range(5, len(fields), 5):
                        shapes.append((fields[index], *(number(value, where) for value in fields[index + 1:index + 5])))
                    nets[fields[1]]["terminals"].append({
                        "name": fields[2], "role": fields[3], "capacitance": number(fields[4], where), "shapes": shapes})
                else:
                    raise CannotRun(f"{where} is neither a period, a net nor a terminal")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    if not nets:
        raise CannotRun(f"{path} lists no clock-tree net")
    return periods, nets


def tree_frequencies(periods, nets):
    # the fastest clock that any mode puts on each tree's port
    frequencies = {}
    for clock in sorted({net["clock"] for net in nets.values()}):
        if not periods.get(clock):
            raise CannotRun(f"no mode gives {clock} a period")
        period, name, sdc = min(periods[clock])
        if period <= 0.0:
            raise CannotRun(f"{name} in {sdc} has the period {period} ns")
        frequencies[clock] = (1e9 / period, name, sdc)
    return frequencies


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
def lef_statements(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    for line in text.splitlines():
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if words:
            yield words


def read_tech_lef(path):
    layers = {}
    vias = {}
    block = None
    for words in lef_statements(path):
        keyword = words[0].upper()
        if block is None:
            if keyword == "LAYER" and len(words) >= 2:
                block = ("layer", words[1])
                layers[words[1]] = {"type": None, "width": None}
            elif keyword == "VIA" and len(words) >= 2:
                block = ("via", words[1])
                vias[words[1]] = {"layers": [], "cuts": defaultdict(int), "rule": {}, "current": None}
            elif keyword in ("VIARULE", "NONDEFAULTRULE", "SITE", "MACRO") and len(words) >= 2:
                block = ("other", words[1])
            elif keyword in ("SPACING", "UNITS", "PROPERTYDEFINITIONS"):
                block = ("other", keyword)
            continue

        kind, name = block
        if keyword == "END" and len(words) >= 2 and words[1] == name:
            block = None
            continue
        if kind == "layer":
            layer = layers[name]
            if keyword == "TYPE":
                layer["type"] = words[1].upper()
            elif keyword == "WIDTH" and layer["width"] is None and len(words) == 3 and words[2] == ";":
                layer["width"] = number(words[1], f"{path} layer {name}")
        elif kind == "via":
            via = vias[name]
            if keyword == "LAYER":
                via["current"] = words[1]
                if words[1] not in via["layers"]:
                    via["layers"].append(words[1])
            elif keyword in ("RECT", "POLYGON"):
                via["cuts"][via["current"]] += 1
            elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
                via["rule"][keyword] = words[1:-1] if words[-1] == ";" else words[1:]
    return layers, {name: finish_via(name, via, layers) for name, via in vias.items()}


def finish_via(name, via, layers):
    # bottom, cut and top layers and the number of cuts of a via definition
    if "LAYERS" in via["rule"]:
        bottom, cut, top = via["rule"]["LAYERS"][:3]
        rows, columns = (int(value) for value in via["rule"].get("ROWCOL", ["1", "1"])[:2])
        cuts = rows * columns
    else:
        cut_layers = [layer for layer in via["layers"] if layers.get(layer, {}).get("type") == "CUT"]
        metals = [layer for layer in via["layers"] if layers.get(layer, {}).get("type") == "ROUTING"]
        if len(cut_layers) != 1 or len(metals) != 2:
            return None
        cut = cut_layers[0]
        cuts = via["cuts"][cut]
        order = list(layers)
        bottom, top = sorted(metals, key=order.index)
    return {"name": name, "bottom": bottom, "cut": cut, "top": top, "cuts": cuts}


# ----------------------------------------------------------------------------
# DEF: vias, non-default rules and the routing of the clock nets
# ----------------------------------------------------------------------------
def def_tokens(line):
    return line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def def_statements(lines):
    # the statements of one section, each from its '-' to its ';'
    statement = []
    for line in lines:
        tokens = def_tokens(line)
        if not statement and tokens and tokens[0] != "-":
            continue
        statement.extend(tokens)
        if statement and statement[-1] == ";":
            yield statement
            statement = []


def read_def(path, wanted, layers):
    units = None
    vias = {}
    rules = {}
    routes = {}
    section = None
    section_lines = []
    collecting = False
    try:
        stream = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")

    with stream:
        for line in stream:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = number(words[3], f"{path} UNITS")
                elif words[0] in ("VIAS", "NONDEFAULTRULES"):
                    section = words[0]
                    section_lines = []
                elif words[0] == "NETS":
                    section = "NETS"
                continue

            if line.split()[:2] == ["END", section]:
                if section == "VIAS":
                    for statement in def_statements(section_lines):
                        vias[statement[1]] = def_via(statement, layers, path)
                elif section == "NONDEFAULTRULES":
                    for statement in def_statements(section_lines):
                        rules[statement[1]] = def_rule(statement, path)
                section = None
                continue

            if section != "NETS":
                section_lines.append(line)
                continue

            # only the wanted nets are tokenized
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                collecting = name in wanted
                tokens = []
            if collecting:
                tokens.extend(def_tokens(line))
                if tokens[-1] == ";":
                    routes[tokens[1]] = tokens
                    collecting = False

    if units is None:
        raise CannotRun(f"{path} has no UNITS DISTANCE MICRONS line")
    return units, vias, rules, routes


def def_via(statement, layers, path):
    fields = defaultdict(list)
    cuts = defaultdict(int)
    metals = []
    index = 2
    while statement[index] != ";":
        if statement[index] != "+":
            raise CannotRun(f"{path} via {statement[1]}: '{statement[index]}' is not parsed")
        keyword = statement[index + 1]
        index += 2
        values = []
        while statement[index] not in ("+", ";"):
            values.append(statement[index])
            index += 1
        if keyword in ("RECT", "POLYGON"):
            layer = values[0]
            if layers.get(layer, {}).get("type") == "CUT":
                cuts[layer] += 1
            elif layer not in metals:
                metals.append(layer)
        fields[keyword] = values
    if "LAYERS" in fields:
        bottom, cut, top = fields["LAYERS"][:3]
        rows, columns = (int(value) for value in (fields.get("ROWCOL") or ["1", "1"])[:2])
        return {"name": statement[1], "bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns}
    if len(cuts) != 1 or len(metals) != 2:
        raise CannotRun(f"{path} via {statement[1]} has no single cut layer between two metals")
    order = list(layers)
    bottom, top = sorted(metals, key=order.index)
    cut = next(iter(cuts))
    return {"name": statement[1], "bottom": bottom, "cut": cut, "top": top, "cuts": cuts[cut]}


def def_rule(statement, path):
    widths = {}
    for index, token in enumerate(statement):
        if token == "LAYER" and statement[index + 2] == "WIDTH":
            widths[statement[index + 1]] = number(statement[index + 3], f"{path} rule {statement[1]}")
    return widths


# ----------------------------------------------------------------------------
# Wire and via pieces of one net
# ----------------------------------------------------------------------------
def net_pieces(tokens, units, layers, vias, rules, path):
    name = tokens[1]
    where = f"{path} net {name}"
    pieces = []
    patches = 0
    rule = None
    index = 2
    while tokens[index] == "(":
        index = tokens.index(")", index) + 1

    # TAPER is given as the empty rule, which keeps the layer's own width
    def width_of(layer, taper_rule):
        if layer not in layers or layers[layer]["type"] != "ROUTING" or layers[layer]["width"] is None:
            raise CannotRun(f"{where}: no routing layer {layer} with a width in the technology LEF")
        chosen = taper_rule if taper_rule is not None else rule
        if not chosen:
            return layers[layer]["width"]
        if chosen not in rules:
            raise CannotRun(f"{where}: no non-default rule {chosen} in the DEF")
        return rules[chosen].get(layer, layers[layer]["width"] * units) / units

    def point(index, previous):
        if tokens[index] != "(":
            raise CannotRun(f"{where}: '{tokens[index]}' where a point was expected")
        x = previous[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
        y = previous[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
        closing = tokens.index(")", index)
        if closing - index not in (3, 4):
            raise CannotRun(f"{where}: point '{' '.join(tokens[index:closing + 1])}' is not parsed")
        return (x, y), closing + 1

    while tokens[index] != ";":
        if tokens[index] != "+":
            raise CannotRun(f"{where}: '{tokens[index]}' is not parsed")
        keyword = tokens[index + 1]
        index += 2
        if keyword in NET_VALUE_KEYWORDS:
            index += 1
            continue
        if keyword == "NONDEFAULTRULE":
            rule = tokens[index]
            index += 1
            continue
        if keyword == "PROPERTY":
            while tokens[index] not in ("+", ";"):
                index += 1
            continue
        if keyword not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            raise CannotRun(f"{where}: '+ {keyword}' is not parsed")

        # one wiring statement, its NEW parts included
        while True:
            layer = tokens[index]
            index += 1
            taper_rule = None
            if tokens[index] == "TAPER":
                taper_rule = ""
                index += 1
            elif tokens[index] == "TAPERRULE":
                taper_rule = tokens[index + 1]
                index += 2
            if tokens[index] == "STYLE":
                raise CannotRun(f"{where}: wiring STYLE is not parsed")
            width = width_of(layer, taper_rule)
            current = None
            while tokens[index] not in ("NEW", "+", ";"):
                token = tokens[index]
                if token == "(":
                    position, index = point(index, current or (0, 0))
                    if current is not None:
                        if current[0] != position[0] and current[1] != position[1]:
                            raise CannotRun(f"{where}: the {layer} wire {current} {position} is not orthogonal")
                        length = (abs(position[0] - current[0]) + abs(position[1] - current[1])) / units
                        if length > 0.0:
                            pieces.append({"kind": "wire", "layer": layer, "width": width, "length": length,
                                           "start": current, "end": position})
                    current = position
                elif token == "MASK":
                    index += 2
                elif token == "RECT":
                    patches += 1
                    index = tokens.index(")", index) + 1
                elif token == "VIRTUAL":
                    current, index = point(index + 1, current or (0, 0))
                elif token in vias:
                    via = vias[token]
                    if via is None:
                        raise CannotRun(f"{where}: via {token} has no cut layer between two metals")
                    if current is None or layer not in (via["bottom"], via["top"]):
                        raise CannotRun(f"{where}: via {token} does not sit on the {layer} wire")
                    pieces.append({"kind": "via", "layer": via["cut"], "via": token, "cuts": via["cuts"],
                                   "bottom": via["bottom"], "top": via["top"], "start": current, "end": current})
                    layer = via["top"] if layer == via["bottom"] else via["bottom"]
                    width = width_of(layer, taper_rule)
                    index += 1
                    if tokens[index] in ORIENTATIONS:
                        index += 1
                else:
                    raise CannotRun(f"{where}: '{token}' is not parsed")
            if tokens[index] != "NEW":
                break
            index += 1
    return pieces, patches


def piece_limit(piece):
    try:
        if piece["kind"] == "wire":
            return current_limits.wire_limit_ma(piece["layer"], piece["width"])
        if current_limits.cut_layer(piece["bottom"], piece["top"]) != piece["layer"]:
            raise CannotRun(f"via {piece['via']} has the cut {piece['layer']} between {piece['bottom']} and {piece['top']}")
        return current_limits.cut_limit_ma(piece["layer"], piece["cuts"])
    except KeyError as error:
        raise CannotRun(f"no current limit for {error.args[0]}")


def piece_label(piece):
    if piece["kind"] == "wire":
        return f"{piece['layer']}/{piece['width']:.2f}um"
    return f"{piece['layer']}/{piece['cuts']}cut"


# ----------------------------------------------------------------------------
# Downstream share of one piece
# ----------------------------------------------------------------------------
# Used only on a net that fails with its whole current. A piece on a loop of
# the routing, or beyond a terminal that the routing does not reach, keeps
# the whole current.
def downstream_shares(net, pieces, units):
    nodes = {}
    edges = []

    def node(layer, position):
        return nodes.setdefault((layer, position), len(nodes))

    # wires split wherever another piece of the net meets them
    points = defaultdict(set)
    for piece in pieces:
        if piece["kind"] == "wire":
            points[piece["layer"]].update((piece["start"], piece["end"]))
        else:
            points[piece["bottom"]].add(piece["start"])
            points[piece["top"]].add(piece["start"])
    for index, piece in enumerate(pieces):
        if piece["kind"] == "via":
            edges.append((node(piece["bottom"], piece["start"]), node(piece["top"], piece["start"]), index, 0.0))
            continue
        (x1, y1), (x2, y2) = piece["start"], piece["end"]
        inside = sorted(
            (position for position in points[piece["layer"]]
             if min(x1, x2) <= position[0] <= max(x1, x2) and min(y1, y2) <= position[1] <= max(y1, y2)),
            key=lambda position: abs(position[0] - x1) + abs(position[1] - y1))
        for start, end in zip(inside, inside[1:]):
            length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
            edges.append((node(piece["layer"], start), node(piece["layer"], end), index, length))

    # terminals on the first routing node inside their pin shapes
    attached = {}
    for terminal in net["terminals"]:
        for (layer, position), identifier in nodes.items():
            x, y = position[0] / units, position[1] / units
            if any(shape[0] == layer and shape[1] - 1e-3 <= x <= shape[3] + 1e-3
                   and shape[2] - 1e-3 <= y <= shape[4] + 1e-3 for shape in terminal["shapes"]):
                attached[terminal["name"]] = identifier
                break
    drivers = [terminal["name"] for terminal in net["terminals"] if terminal["role"] == "driver"]
    if len(drivers) != 1 or drivers[0] not in attached:
        return None, "its driver is not found on the routing"
    loose = sum(terminal["capacitance"] for terminal in net["terminals"]
                if terminal["role"] == "load" and terminal["name"] not in attached)

    adjacency = defaultdict(list)
    for edge, (first, second, _, _) in enumerate(edges):
        adjacency[first].append((second, edge))
        adjacency[second].append((first, edge))

    # depth-first search from the driver; an edge to a child whose low
    # number is its own is a bridge
    root = attached[drivers[0]]
    order = {root: 0}
    low = {root: 0}
    parent_edge = {root: None}
    visit = [root]
    stack = [(root, iter(adjacency[root]))]
    while stack:
        here, neighbours = stack[-1]
        for there, edge in neighbours:
            if edge == parent_edge[here]:
                continue
            if there in order:
                low[here] = min(low[here], order[there])
                continue
            parent_edge[there] = edge
            order[there] = low[there] = len(order)
            visit.append(there)
            stack.append((there, iter(adjacency[there])))
            break
        else:
            stack.pop()
            if stack:
                low[stack[-1][0]] = min(low[stack[-1][0]], low[here])

    # capacitance at and below each node of the search tree; a wire that
    # closes a loop counts at its deeper end, and one never reached counts
    # below every piece
    wire_length = sum(edge[3] for edge in edges)
    per_length = net["wire capacitance"] / wire_length if wire_length > 0.0 else 0.0
    below = defaultdict(float)
    for terminal in net["terminals"]:
        if terminal["role"] == "load" and terminal["name"] in attached:
            below[attached[terminal["name"]]] += terminal["capacitance"]
    tree_edges = {parent_edge[there] for there in visit} - {None}
    for edge, (first, second, _, length) in enumerate(edges):
        if edge in tree_edges:
            continue
        if first in order and second in order:
            below[max(first, second, key=order.get)] += length * per_length
        else:
            loose += length * per_length
    child_of = {}
    for there in reversed(visit):
        edge = parent_edge[there]
        if edge is None:
            continue
        first, second, _, length = edges[edge]
        child_of[edge] = there
        below[there] += length * per_length
        below[second if first == there else first] += below[there]

    shares = [None] * len(pieces)
    for edge, (_, _, index, _) in enumerate(edges):
        child = child_of.get(edge)
        if child is None or low[child] < order[child]:
            share = 1.0
        else:
            share = min(1.0, (below[child] + loose) / net["capacitance"])
        shares[index] = share if shares[index] is None else max(shares[index], share)
    return [1.0 if share is None else share for share in shares], None


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def evaluate(nets_path, def_path, lef_path):
    differences = current_limits.check_kit(lef_path)
    if differences:
        raise CannotRun("the kit's figures differ: " + "; ".join(differences))
    periods, nets = read_nets(nets_path)
    frequencies = tree_frequencies(periods, nets)
    layers, lef_vias = read_tech_lef(lef_path)
    units, def_vias, rules, routes = read_def(def_path, set(nets), layers)
    vias = {**lef_vias, **def_vias}

    results = []
    for name, net in nets.items():
        if name not in routes:
            raise CannotRun(f"{def_path} has no net {plain_name(name)}")
        pieces, patches = net_pieces(routes[name], units, layers, vias, rules, def_path)
        if not pieces:
            raise CannotRun(f"{def_path} has no routing for {plain_name(name)}")
        frequency = frequencies[net["clock"]][0]
        farads = net["capacitance"] * 1e-15
        average = 2.0 * farads * FAST_SUPPLY_VOLTS * frequency * 1e3
        seconds = net["transition"] * 1e-12
        rms = farads * FAST_SUPPLY_VOLTS * math.sqrt(2.0 * frequency / seconds) * 1e3
        limits = [piece_limit(piece) for piece in pieces]
        shares = [1.0] * len(pieces)
        note = ""
        if max(average / limit for limit in limits) > 1.0:
            refined, reason = downstream_shares(net, pieces, units)
            if refined is None:
                note = f"whole current, {reason}"
            else:
                shares = refined
                note = "downstream current"
        ratios = [average * share / limit for share, limit in zip(shares, limits)]
        worst = max(range(len(pieces)), key=lambda index: ratios[index])
        results.append({
            "net": net, "pieces": pieces, "limits": limits, "ratios": ratios, "worst": worst,
            "frequency": frequency, "average": average, "rms": rms, "note": note, "patches": patches})
    return frequencies, results


def report(frequencies, results):
    patches = sum(result["patches"] for result in results)
    print("The average current 2*C*V*f of each clock-tree net is held to the DC limit of its weakest wire or via,")
    print(f"the process specification's figure (section 2.15) times {current_limits.DERATING:.3f} for "
          f"{current_limits.JUNCTION_CELSIUS:.0f} C. V is {FAST_SUPPLY_VOLTS} V, the fast corner's supply.")
    print("Where pieces of a net have the same limit, the first in the DEF is named. The RMS current takes each")
    print("edge as a rectangle of charge C*V over the shorter fast-corner transition. It is not judged, and neither")
    print(f"are peak current and self-heating, because the kit gives no limit for them. {patches} patches (RECT)")
    print("beside the wires are left out.")
    print()
    for clock, (frequency, name, sdc) in sorted(frequencies.items()):
        print(f"  {clock:<8} {frequency / 1e6:9.3f} MHz   {name} in {sdc}")
    print()
    print(f"{'clock':<8} {'net':<50} {'driver':<16} {'fanout':>6} {'C (fF)':>8} {'corner':<7} "
          f"{'f (MHz)':>8} {'Iavg (mA)':>9} {'t (ps)':>7} {'Irms (mA)':>9}  {'binding piece':<16} "
          f"{'limit (mA)':>10} {'ratio':>6}")
    ordered = sorted(results, key=lambda result: (result["net"]["clock"], -result["ratios"][result["worst"]]))
    for result in ordered:
        net = result["net"]
        worst = result["worst"]
        print(f"{net['clock']:<8} {plain_name(net['name']):<50} {net['master']:<16} {net['fanout']:6d} "
              f"{net['capacitance']:8.2f} {net['corner']:<7} {result['frequency'] / 1e6:8.3f} "
              f"{result['average']:9.5f} {net['transition']:7.1f} {result['rms']:9.5f}  "
              f"{piece_label(result['pieces'][worst]):<16} {result['limits'][worst]:10.4f} "
              f"{result['ratios'][worst]:6.3f}" + (f"  ({result['note']})" if result["note"] else ""))

    # worst piece of each layer
    by_layer = {}
    counts = defaultdict(int)
    for result in results:
        for piece, ratio in zip(result["pieces"], result["ratios"]):
            counts[piece["layer"]] += 1
            if piece["layer"] not in by_layer or ratio > by_layer[piece["layer"]][0]:
                by_layer[piece["layer"]] = (ratio, result, piece)
    print()
    print(f"{'layer':<10} {'pieces':>7} {'worst ratio':>11}  {'piece':<16} net")
    layer_order = list(current_limits.WIRE_MA_PER_UM) + list(current_limits.CUT_MA)
    for layer in sorted(by_layer, key=lambda name: layer_order.index(name) if name in layer_order else len(layer_order)):
        ratio, result, piece = by_layer[layer]
        print(f"{layer:<10} {counts[layer]:7d} {ratio:11.3f}  {piece_label(piece):<16} {plain_name(result['net']['name'])}")

    worst = max(results, key=lambda result: result["ratios"][result["worst"]])
    worst_ratio = worst["ratios"][worst["worst"]]
    print(f"{'overall':<10} {sum(counts.values()):7d} {worst_ratio:11.3f}  "
          f"{piece_label(worst['pieces'][worst['worst']]):<16} {plain_name(worst['net']['name'])}")
    print()

    over = [result for result in ordered if result["ratios"][result["worst"]] > 1.0]
    refined = [result for result in results if result["note"]]
    for result in refined:
        print(f"note: {plain_name(result['net']['name'])} was judged by {result['note']}")
    if over:
        print(f"FAIL clock-current: {len(over)} of {len(results)} nets over the limit: "
              + ", ".join(plain_name(result["net"]["name"]) for result in over))
        return 1
    print(f"PASS clock-current: {len(results)} nets of clk_acq and clk_fe, worst ratio {worst_ratio:.3f} "
          f"at net {plain_name(worst['net']['name'])}")
    return 0


# ----------------------------------------------------------------------------
# Fault: one net's slow-corner wire capacitance raised
# ----------------------------------------------------------------------------
def write_fault(results, spef_in, spef_out, wanted_ratio):
    worst = max(results, key=lambda result: result["ratios"][result["worst"]])
    net = worst["net"]
    ratio = worst["ratios"][worst["worst"]]
    _, pins, wire = net["loads"]["slow"]
    wanted = wanted_ratio / ratio * net["capacitance"]
    scale = (wanted - pins) / wire
    if scale <= 1.0:
        raise CannotRun(f"{plain_name(net['name'])} is already at ratio {ratio:.3f}")

    name = plain_name(net["name"])
    index = None
    inside = False
    changed = 0
    try:
        with open(spef_in) as source, open(spef_out, "w") as copy:
            section = None
            for line in source:
                words = line.split()
                if words and words[0].startswith("*") and not words[0][1:].isdigit():
                    section = words[0]
                if section == "*NAME_MAP" and len(words) == 2 and plain_name(words[1]) == name:
                    index = words[0]
                if words[:1] == ["*D_NET"]:
                    inside = words[1] == index or plain_name(words[1]) == name
                    if inside:
                        line = f"*D_NET {words[1]} {float(words[2]) * scale:.6g}\n"
                elif words[:1] == ["*END"]:
                    inside = False
                elif inside and section == "*CAP" and len(words) in (3, 4):
                    words[-1] = f"{float(words[-1]) * scale:.6g}"
                    line = " ".join(words) + "\n"
                    changed += 1
                copy.write(line)
    except OSError as error:
        raise CannotRun(f"cannot copy {spef_in}: {error.strerror}")
    if not changed:
        raise CannotRun(f"{spef_in} has no capacitance for {name}")
    print(f"{name}: wire capacitance times {scale:.2f} in {spef_out}, ratio {ratio:.3f} raised to about {wanted_ratio:.1f}")
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--fault-spef", nargs=2, metavar=("SLOW_SPEF", "COPY"))
    parser.add_argument("--fault-ratio", type=float, default=4.0)
    parser.add_argument("--fault-name")
    options = parser.parse_args()

    try:
        frequencies, results = evaluate(options.nets, options.def_path, options.lef)
        if options.fault_spef:
            name = write_fault(results, *options.fault_spef, options.fault_ratio)
            with open(options.fault_name, "w") as stream:
                stream.write(name + "\n")
            return 0
        return report(frequencies, results)
    except CannotRun as error:
        print(f"FAIL clock-current: {error}")
        return 2
    except (IndexError, KeyError, ValueError) as error:
        print(f"FAIL clock-current: an input could not be read ({type(error).__name__}: {error})")
        return 2


if __name__ == "__main__":
    sys.exit(main())
