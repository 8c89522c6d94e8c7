#!/usr/bin/env python3
# ============================================================================
# rev_b_apply.py : revision B spare-cell change, checked and applied
# ============================================================================
import argparse
import re
import sys

# A net pin lies within about 150 um of a spare cluster, and where that
# cluster's cell of the needed kind is taken, the next cluster is one pitch
# (205 um) further on. A spare pin farther than the sum from every other pin
# of a net that it joins was picked a cluster too far.
REACH_UM = 355.0

# Pins of the spare masters, inputs first and the output last
SPARE_PINS = {
    "sg13g2_inv_1":     (("A",), "Y"),
    "sg13g2_buf_1":     (("A",), "X"),
    "sg13g2_nand2_1":   (("A", "B"), "Y"),
    "sg13g2_nor2_1":    (("A", "B"), "Y"),
    "sg13g2_and2_1":    (("A", "B"), "X"),
    "sg13g2_or2_1":     (("A", "B"), "X"),
    "sg13g2_xor2_1":    (("A", "B"), "X"),
    "sg13g2_mux2_1":    (("A0", "A1", "S"), "X"),
    "sg13g2_a21oi_1":   (("A1", "A2", "B1"), "Y"),
    "sg13g2_o21ai_1":   (("A1", "A2", "B1"), "Y"),
    "sg13g2_sdfrbpq_1": (("D", "SCD", "SCE", "CLK", "RESET_B"), "Q"),
}

SPARE_NAME = re.compile(r"spare_\d+_[a-z0-9]+_\d+$")
TIE_CELL   = re.compile(r"spare_\d+_tielo_\d+$")
NEW_NAME   = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL rev_b_apply: {message}")


def stop():
    if failures:
        sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
class Line:
    def __init__(self, number, cell, kind, pin, net, purpose):
        self.number = number
        self.cell = cell
        self.kind = kind
        self.pin = pin
        self.net = net
        self.purpose = purpose


def read_changes(path):
    lines = []
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        stop()
    with stream:
        for number, text in enumerate(stream, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 4)
            if len(fields) < 5:
                fail(f"line {number}: cell, kind, pin, net and purpose are needed")
                continue
            cell, kind, pin, net, purpose = fields
            if not re.match(r"(pin:[^/\s]+/\w+|new:\S+|tie)$", net):
                fail(f"line {number}: net {net} is not pin:INSTANCE/PIN, new:NAME or tie")
                continue
            lines.append(Line(number, cell, kind, pin, net, purpose))
    if not lines:
        fail(f"{path} lists no connection")
    stop()
    return lines


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
# Components with master and origin in um, ports with their place, and each
# net's pins as (instance, pin), with PIN for a port
def read_def(path):
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = ""
    units = 1000.0
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
                continue
            head = text.split(" ", 1)[0]
            if head in ("COMPONENTS", "PINS", "NETS") and text.endswith(";") and section is None:
                section = head
                continue
            if section is None:
                continue
            if text.startswith("END "):
                section = None
                statement = ""
                continue
            if text.startswith("- "):
                statement = text
            elif statement:
                statement += " " + text
            else:
                continue

            if section == "NETS":
                if "+" in statement or statement.endswith(";"):
                    connections = statement.split("+", 1)[0].rstrip(" ;")
                    name = unescape(connections.split()[1])
                    nets[name] = [(unescape(inst), pin) for inst, pin in
                                  re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
                    statement = ""
            elif statement.endswith(";"):
                if section == "COMPONENTS":
                    match = re.match(r"- (\S+) (\S+)(?: .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \))?", statement)
                    name, master, x, y = match.groups()
                    place = (int(x) / units, int(y) / units) if x is not None else None
                    components[unescape(name)] = (master, place, " FIXED " in statement)
                else:
                    match = re.match(r"- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                    if match:
                        ports[unescape(match.group(1))] = (int(match.group(2)) / units, int(match.group(3)) / units)
                statement = ""
    pin_net = {}
    for name, pins in nets.items():
        for pin in pins:
            pin_net[pin] = name
    return components, ports, nets, pin_net


# ----------------------------------------------------------------------------
# Checks against the layout
# ----------------------------------------------------------------------------
class Change:
    def __init__(self, lines, layout):
        self.lines = lines
        self.components, self.ports, self.nets, self.pin_net = layout
        self.spares = {}        # spare -> kind
        self.joins = []         # (instance, pin, net key, line)
        self.moved = []         # (instance, pin, old net, net key, line)
        self.disconnected = []  # (spare, pin, tie net)
        self.new_nets = []

    def reference(self, line):
        instance, pin = line.net[4:].rsplit("/", 1)
        net = self.pin_net.get((instance, pin))
        if net is None:
            fail(f"line {line.number}: {instance}/{pin} is on no net of the layout")
        elif instance in self.spares:
            fail(f"line {line.number}: {instance}/{pin} is a spare of this change, use new:NAME")
        return net

    def check(self):
        seen_pins = {}
        last_cell = None
        finished = set()
        for line in self.lines:
            # each spare once, in one group of lines
            if line.cell != last_cell:
                if line.cell in finished:
                    fail(f"line {line.number}: {line.cell} is used twice (its lines are not one group)")
                if last_cell is not None:
                    finished.add(last_cell)
                last_cell = line.cell
            key = (line.cell, line.pin)
            if key in seen_pins:
                fail(f"line {line.number}: {line.cell}/{line.pin} is used twice (also line {seen_pins[key]})")
                continue
            seen_pins[key] = line.number

            component = self.components.get(line.cell)
            if component is None:
                fail(f"line {line.number}: no cell {line.cell} in the layout")
                continue
            if line.kind == "moved":
                self.check_moved(line)
            else:
                self.check_spare(line, component)

        for spare, kind in self.spares.items():
            inputs, output = SPARE_PINS[kind]
            listed = {pin for cell, pin in seen_pins if cell == spare}
            for pin in inputs:
                if pin not in listed:
                    fail(f"{spare}: input {pin} is not listed, give its net or tie")
            if output not in listed:
                fail(f"{spare}: output {output} is not listed")
        stop()

        self.resolve()
        self.check_new_nets()
        stop()
        self.check_reach()
        stop()

    def check_spare(self, line, component):
        master, place, fixed = component
        if not SPARE_NAME.match(line.cell):
            fail(f"line {line.number}: {line.cell} is not a spare cell")
            return
        if line.kind != master:
            fail(f"line {line.number}: {line.cell} is a {master}, not the {line.kind} listed")
            return
        if master not in SPARE_PINS:
            fail(f"line {line.number}: {line.cell} has master {master}, which no spare has")
            return
        inputs, output = SPARE_PINS[master]
        if line.pin not in inputs and line.pin != output:
            fail(f"line {line.number}: {master} has no pin {line.pin}")
            return

        if line.cell not in self.spares:
            self.spares[line.cell] = master
            self.check_free(line.cell, master, line.number)

        if line.pin == output and not line.net.startswith("new:"):
            fail(f"line {line.number}: the output {line.cell}/{line.pin} must drive a new net")

    # A free spare has every input on its cluster's tie net and its output open.
    def check_free(self, spare, master, number):
        inputs, output = SPARE_PINS[master]
        if (spare, output) in self.pin_net:
            fail(f"line {number}: {spare} is not free, its output is on net {self.pin_net[(spare, output)]}")
        for pin in inputs:
            net = self.pin_net.get((spare, pin))
            drivers = [inst for inst, _ in self.nets.get(net, []) if TIE_CELL.match(inst)]
            if not drivers:
                fail(f"line {number}: {spare} is not free, input {pin} is on net {net}, not a tie net")

    def check_moved(self, line):
        if SPARE_NAME.match(line.cell) or TIE_CELL.match(line.cell):
            fail(f"line {line.number}: {line.cell} is a spare, so its pins are not moved")
            return
        if (line.cell, line.pin) not in self.pin_net:
            fail(f"line {line.number}: {line.cell}/{line.pin} is on no net, so it can't be moved")
            return
        if line.net == "tie":
            fail(f"line {line.number}: a moved pin goes to a net, not to a tie")

    # Net keys: ("old", name) for a layout net, ("new", name) for a new one
    def resolve(self):
        for line in self.lines:
            if line.net == "tie":
                continue
            if line.net.startswith("new:"):
                name = line.net[4:]
                if not NEW_NAME.match(name):
                    fail(f"line {line.number}: new net name {name} is not a plain identifier")
                if name in self.nets:
                    fail(f"line {line.number}: new net {name} is already in the layout")
                if name not in self.new_nets:
                    self.new_nets.append(name)
                key = ("new", name)
            else:
                net = self.reference(line)
                if net is None:
                    continue
                key = ("old", net)
            if line.kind == "moved":
                old = self.pin_net[(line.cell, line.pin)]
                if key == ("old", old):
                    fail(f"line {line.number}: {line.cell}/{line.pin} is already on {old}")
                self.moved.append((line.cell, line.pin, old, key, line))
            else:
                self.joins.append((line.cell, line.pin, key, line))
                self.disconnected.append((line.cell, line.pin, self.pin_net.get((line.cell, line.pin))))

    def check_new_nets(self):
        for name in self.new_nets:
            drivers = [cell for cell, pin, key, line in self.joins
                       if key == ("new", name) and pin == SPARE_PINS[self.spares[cell]][1]]
            loads = [cell for cell, pin, key, line in self.joins
                     if key == ("new", name) and pin != SPARE_PINS[self.spares[cell]][1]]
            loads += [cell for cell, pin, old, key, line in self.moved if key == ("new", name)]
            if len(drivers) != 1:
                fail(f"new net {name} has {len(drivers)} drivers, not one")
            if not loads:
                fail(f"new net {name} has no load")

    # pins of a net after the change
    def final_pins(self, key):
        pins = set()
        if key[0] == "old":
            moved_away = {(cell, pin) for cell, pin, old, _, _ in self.moved if old == key[1]}
            pins = set(self.nets[key[1]]) - moved_away
        pins |= {(cell, pin) for cell, pin, k, _ in self.joins if k == key}
        pins |= {(cell, pin) for cell, pin, _, k, _ in self.moved if k == key}
        return pins

    def place(self, instance, pin):
        if instance == "PIN":
            return self.ports.get(pin)
        component = self.components.get(instance)
        return component[1] if component else None

    def check_reach(self):
        self.distances = []
        for cell, pin, key, line in self.joins:
            here = self.place(cell, pin)
            others = [self.place(*other) for other in self.final_pins(key) if other[0] != cell]
            others = [place for place in others if place is not None]
            if here is None or not others:
                fail(f"line {line.number}: no place for {cell} or the other pins of its net")
                continue
            distance = min(abs(here[0] - x) + abs(here[1] - y) for x, y in others)
            self.distances.append((distance, cell, pin, key[1]))
            if distance > REACH_UM:
                fail(f"line {line.number}: {cell}/{pin} is {distance:.0f} um from the nearest pin of "
                     f"{key[1]}, beyond the reach of {REACH_UM:.0f} um")

    def touched(self):
        names = set(self.new_nets)
        names |= {key[1] for _, _, key, _ in self.joins if key[0] == "old"}
        names |= {net for _, _, net in self.disconnected if net}
        names |= {old for _, _, old, _, _ in self.moved}
        names |= {key[1] for _, _, _, key, _ in self.moved if key[0] == "old"}
        return sorted(names)

    def report(self):
        clusters = sorted({cell.split("_")[1] for cell in self.spares})
        flops = sum(1 for kind in self.spares.values() if "sdf" in kind)
        worst = max(self.distances)
        print(f"rev_b_apply: {len(self.spares) - flops} spare gates and {flops} spare flops in "
              f"{len(clusters)} clusters ({' '.join(clusters)}), {len(self.new_nets)} new nets, "
              f"{len(self.moved)} moved pins, {len(self.touched())} touched nets")
        print(f"rev_b_apply: farthest join {worst[0]:.0f} um ({worst[1]}/{worst[2]} on {worst[3]}), "
              f"reach {REACH_UM:.0f} um")


# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------
STATEMENT = re.compile(r"[^;]*;")
INSTANCE  = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN       = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)")


def netlist_instances(text):
    instances = {}
    for match in STATEMENT.finditer(text):
        body = match.group(0)
        found = INSTANCE.match(body)
        if not found or found.group(1) in ("module", "wire", "input", "output", "assign"):
            continue
        cell, name, pins = found.groups()
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        instances[plain_name(name)] = \
            [match.start(), match.end(), cell, name.strip(), connections]
    return instances


def plain_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def verilog_name(name):
    return name if re.match(r"[A-Za-z_][A-Za-z0-9_]*$", name) else "\\" + name + " "


def write_netlist(change, source, output):
    try:
        with open(source) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {source}: {error.strerror}")
        stop()
    instances = netlist_instances(text)
    before = {name: dict(entry[4]) for name, entry in instances.items()}

    # The layout and the netlist must name the same nets, or the list
    # would be applied to another design than the one checked.
    def netlist_net(instance, pin):
        entry = instances.get(instance)
        if entry is None or pin not in entry[4]:
            fail(f"{instance}/{pin} is not in the netlist {source}")
            return None
        return entry[4][pin]

    def target(key):
        return key[1] if key[0] == "new" else verilog_name(key[1])

    for cell, pin, key, line in change.joins:
        if key[0] == "old":
            instance, reference_pin = line.net[4:].rsplit("/", 1)
            found = netlist_net(instance, reference_pin)
            if found is not None and plain_name(found) != key[1]:
                fail(f"line {line.number}: {line.net} is on {plain_name(found)} in the netlist "
                     f"but on {key[1]} in the layout")
    stop()

    for cell, pin, key, line in change.joins:
        instances[cell][4][pin] = target(key)
    for cell, pin, old, key, line in change.moved:
        if netlist_net(cell, pin) is not None:
            instances[cell][4][pin] = target(key)
    stop()

    # only the listed nets may change
    touched = set(change.touched())
    changed = set()
    for name, connections in before.items():
        after = instances[name][4]
        for pin in set(connections) | set(after):
            if connections.get(pin) != after.get(pin):
                changed.update(plain_name(net) for net in (connections.get(pin), after.get(pin)) if net)
    outside = sorted(changed - touched)
    if outside:
        fail(f"the netlist change touches nets outside the list: {' '.join(outside[:5])}")
    stop()

    edited = sorted({cell for cell, *_ in change.joins} | {cell for cell, *_ in change.moved},
                    key=lambda name: instances[name][0])
    pieces = []
    position = 0
    for name in edited:
        start, end, cell, raw_name, connections = instances[name]
        pins = ",\n    ".join(f".{pin}({verilog_name(plain_name(net))})" for pin, net in connections.items())
        pieces.append(text[position:start])
        pieces.append(f"\n {cell} {raw_name} ({pins});")
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    first_wire = re.search(r"^\s*wire\b", text, re.M)
    if not first_wire:
        fail(f"no wire declaration in {source}")
        stop()
    declarations = "".join(f" wire {name};\n" for name in change.new_nets)
    text = text[:first_wire.start()] + "\n" + declarations + text[first_wire.start() + 1:]
    with open(output, "w") as stream:
        stream.write(text)


# ----------------------------------------------------------------------------
# Database edits
# ----------------------------------------------------------------------------
def tcl_word(name):
    return "{" + name + "}"


def write_tcl(change, output):
    lines = []
    for name in change.new_nets:
        lines.append(f"eco_create_net {tcl_word(name)}")
    for cell, pin, key, line in change.joins:
        if change.pin_net.get((cell, pin)):
            lines.append(f"eco_disconnect {tcl_word(cell)} {pin}")
    for cell, pin, old, key, line in change.moved:
        lines.append(f"eco_disconnect {tcl_word(cell)} {pin}")
    for cell, pin, key, line in change.joins:
        lines.append(f"eco_connect {tcl_word(cell)} {pin} {tcl_word(key[1])}")
    for cell, pin, old, key, line in change.moved:
        lines.append(f"eco_connect {tcl_word(cell)} {pin} {tcl_word(key[1])}")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="check the revision B change list and apply it")
    parser.add_argument("mode", choices=("check", "netlist", "tcl", "nets"))
    parser.add_argument("--changes", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", help="netlist to copy with the change (netlist mode)")
    parser.add_argument("--output", help="changed netlist, Tcl edits or net list")
    options = parser.parse_args()

    if options.mode != "check" and not options.output:
        parser.error(f"{options.mode} needs --output")
    if options.mode == "netlist" and not options.netlist:
        parser.error("netlist needs --netlist")

    lines = read_changes(options.changes)
    try:
        layout = read_def(options.layout)
    except OSError as error:
        fail(f"cannot read {options.layout}: {error.strerror}")
        stop()
    change = Change(lines, layout)
    change.check()
    change.report()

    if options.mode == "netlist":
        write_netlist(change, options.netlist, options.output)
    elif options.mode == "tcl":
        write_tcl(change, options.output)
    elif options.mode == "nets":
        with open(options.output, "w") as stream:
            stream.write("\n".join(change.touched()) + "\n")
    print(f"PASS rev_b_apply: {options.mode} {options.output or options.changes}")


if __name__ == "__main__":
    main()
