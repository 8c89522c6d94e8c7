#!/usr/bin/env python3
# ============================================================================
# model.py : test model and fault list of a scan netlist
# ============================================================================
import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from scan_netlist import Netlist, NetlistError, read_view, ViewError, trace_chain, POLARITY  # noqa: E402

DATA_INPUTS = ["cmd_tdata", "cmd_tvalid", "cmd_tlast", "rsp_tready", "fe_i", "fe_q", "fe_valid", "scan_in"]
SETUP       = {"test_mode": 1, "test_bypass": 1, "rst_acq_n": 1, "rst_fe_n": 1, "bist_start": 0}
SCAN_ENABLE = "scan_en"
CLOCKS      = ["clk_acq", "clk_fe"]

# The test setup pulses the resets once before the chain test, and holds them inactive after.
RESETS      = ["rst_acq_n", "rst_fe_n"]

# test points and spare cells of the layout
SPARE_CELL    = re.compile(r"spare_.*")
BYPASS_MUX    = re.compile(r"test_point_\w+_[ab]_bypass_\d+")
BYPASS_SELECT = re.compile(r"test_point_\w+_select")
TEST_POINT    = re.compile(r"test_point_\w+")
BIST_PORT     = re.compile(r"[AB]_BIST_(DIN|ADDR)")
BYPASS_PORT   = "test_bypass"


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.DOTALL)


def liberty_groups(path):
    """Cells of a Liberty file as nested dictionaries of groups and attributes."""
    text   = open(path).read()
    tokens = [t for t in LIBERTY_TOKEN.findall(text) if t.strip() and not t.startswith("/*") and t != "\\\n"]
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                values = []
                while tokens[position] != ";":
                    values.append(tokens[position])
                    position += 1
                    if tokens[position] == "}":
                        break
                if tokens[position] == ";":
                    position += 1
                node["attributes"][name] = " ".join(values).strip('"')
                continue
            if tokens[position] != "(":
                raise ModelError(f"{path}: Liberty token {name!r} {tokens[position]!r} not read")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = group()
                child["type"] = name
                child["arguments"] = arguments
                node["groups"].append(child)
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
            else:
                raise ModelError(f"{path}: Liberty statement {name}({','.join(arguments)}) not closed")
        return node

    root = group()
    cells = {}

    def walk(node):
        for child in node["groups"]:
            if child["type"] == "cell":
                cells[child["arguments"][0]] = child
            else:
                walk(child)
    walk(root)
    if not cells:
        raise ModelError(f"{path}: no cell read")
    return cells


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def parse_function(text):
    """Liberty function as a tree of ('var', name), ('const', v) and operators."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ModelError(f"function {text!r} not read at {text[position:]!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ModelError(f"function {text!r}: missing ')'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_]\w*", token or ""):
            node = ("var", token)
        else:
            raise ModelError(f"function {text!r}: unexpected {token!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = xor_term()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if index != len(tokens):
        raise ModelError(f"function {text!r}: text after the expression")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def program(tree, inputs):
    """Reverse Polish form over i0..iN for the engine."""
    kind = tree[0]
    if kind == "var":
        return [f"i{inputs.index(tree[1])}"]
    if kind == "const":
        return [str(tree[1])]
    if kind == "not":
        return program(tree[1], inputs) + ["!"]
    return program(tree[1], inputs) + program(tree[2], inputs) + [{"and": "&", "or": "|", "xor": "^"}[kind]]


def prime_program(table, count):
    """Reverse Polish form of the sum of all prime implicants, whose three-valued value is exact."""
    size = 1 << count
    if table == 0:
        return ["0"]
    if table == (1 << size) - 1:
        return ["1"]
    implicants = []
    for code in range(3 ** count):
        literals, digits = [], code
        for bit in range(count):
            literals.append(digits % 3)
            digits //= 3
        covered = True
        for minterm in range(size):
            if all(literal == 2 or (minterm >> bit) & 1 == literal for bit, literal in enumerate(literals)):
                if not (table >> minterm) & 1:
                    covered = False
                    break
        if covered:
            implicants.append(tuple(literals))

    def contains(larger, smaller):
        return larger != smaller and all(a == 2 or a == b for a, b in zip(larger, smaller))
    primes = [cube for cube in implicants if not any(contains(other, cube) for other in implicants)]
    rpn = []
    for number, cube in enumerate(primes):
        terms = 0
        for bit, literal in enumerate(cube):
            if literal == 2:
                continue
            rpn += [f"i{bit}"] + (["!"] if literal == 0 else [])
            terms += 1
            if terms > 1:
                rpn.append("&")
        if number:
            rpn.append("|")
    return rpn


def truth_table(tree, inputs):
    table = 0
    for minterm in range(1 << len(inputs)):
        values = {name: (minterm >> bit) & 1 for bit, name in enumerate(inputs)}
        table |= evaluate(tree, values) << minterm
    return table


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name, group):
        self.name      = name
        self.inputs    = []
        self.outputs   = []
        self.functions = {}
        self.flop      = None
        self.gate      = None
        self.clock_pin = None
        self.latch     = False
        self.roles     = {}
        for pin in group["groups"]:
            if pin["type"] not in ("pin", "bus"):
                continue
            direction = pin["attributes"].get("direction")
            if "nextstate_type" in pin["attributes"]:
                self.roles[pin["arguments"][0]] = pin["attributes"]["nextstate_type"]
            if direction == "input":
                self.inputs.append(pin["arguments"][0])
                if pin["attributes"].get("clock") == "true":
                    self.clock_pin = pin["arguments"][0]
            elif direction == "output":
                self.outputs.append(pin["arguments"][0])
                if "function" in pin["attributes"]:
                    self.functions[pin["arguments"][0]] = pin["attributes"]["function"]
                elif "state_function" in pin["attributes"]:
                    self.functions[pin["arguments"][0]] = pin["attributes"]["state_function"]
        for child in group["groups"]:
            if child["type"] == "ff":
                self.flop = {"state": child["arguments"][0], **child["attributes"]}
            if child["type"] == "statetable":
                self.gate = {"inputs": child["arguments"][0].split(), "table": child["attributes"]["table"]}
            if child["type"] == "latch":
                self.latch = True

    @property
    def kind(self):
        if self.latch:
            raise ModelError(f"cell {self.name}: latches are not modelled")
        if self.flop:
            return "flop"
        if self.gate:
            return "clock_gate"
        if not self.outputs:
            return "sink"
        if len(self.outputs) != 1 or self.outputs[0] not in self.functions:
            raise ModelError(f"cell {self.name}: no Liberty function for its output")
        return "logic"


class Macro:
    def __init__(self, name):
        self.name    = name
        self.inputs  = []
        self.outputs = []


def macro_pins(path):
    """Pin directions of a macro's Liberty, read line by line, since only those are needed."""
    macros = {}
    macro  = None
    pending = None
    for number, line in enumerate(open(path), 1):
        cell = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if cell:
            macro = macros.setdefault(cell.group(1), Macro(cell.group(1)))
            continue
        pin = re.match(r"\s*(pin|bus)\s*\(\s*\"?([A-Za-z_]\w*)\"?\s*\)\s*\{", line)
        if pin:
            pending = pin.group(2)
            continue
        direction = re.match(r"\s*direction\s*:\s*\"?(input|output|inout)\"?", line)
        if direction and pending and macro:
            if direction.group(1) == "inout":
                raise ModelError(f"{path}:{number}: inout pin {pending} is not modelled")
            (macro.inputs if direction.group(1) == "input" else macro.outputs).append(pending)
            pending = None
    if not macros or not any(macro.inputs and macro.outputs for macro in macros.values()):
        raise ModelError(f"{path}: no macro pins read")
    return macros


def clock_gate_enable(cell):
    """Latch enable of a clock gate as a function of its non-clock inputs, from the statetable rows with the clock low."""
    names = cell.gate["inputs"]
    rows  = [row.strip() for row in cell.gate["table"].replace("\\", "").split(",") if row.strip()]
    clock = cell.clock_pin
    others = [name for name in names if name != clock]
    table = {}
    for row in rows:
        fields = row.split(":")
        if len(fields) != 3:
            raise ModelError(f"cell {cell.name}: statetable row {row!r} not read")
        levels = dict(zip(names, fields[0].split()))
        result = fields[2].strip()
        if levels[clock] != "L":
            continue
        if result not in ("L", "H"):
            raise ModelError(f"cell {cell.name}: transparent row {row!r} does not give a level")
        free = [name for name in others if levels[name] == "-"]
        for minterm in range(1 << len(others)):
            values = {name: (minterm >> bit) & 1 for bit, name in enumerate(others)}
            if all(levels[name] == "-" or {"L": 0, "H": 1}[levels[name]] == values[name] for name in others):
                previous = table.get(minterm)
                value = 1 if result == "H" else 0
                if previous is not None and previous != value:
                    raise ModelError(f"cell {cell.name}: statetable rows disagree")
                table[minterm] = value
        del free
    if len(table) != 1 << len(others):
        raise ModelError(f"cell {cell.name}: statetable leaves enable combinations open")
    # a sum of minterms serves as the enable's function
    terms = []
    for minterm, value in sorted(table.items()):
        if value:
            literals = [name if (minterm >> bit) & 1 else "!" + name for bit, name in enumerate(others)]
            terms.append("(" + "*".join(literals) + ")")
    return others, "+".join(terms) if terms else "0"


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
class Model:
    def __init__(self, netlist_path, liberty_paths, macro_liberty_paths, view_path):
        self.netlist = Netlist(netlist_path)
        self.cells   = {}
        for path in liberty_paths:
            for name, group in liberty_groups(path).items():
                self.cells[name] = Cell(name, group)
        self.macros = {}
        for path in macro_liberty_paths:
            for name, cell in macro_pins(path).items():
                self.macros[name] = cell
        try:
            self.chains, view_lines = read_view(view_path)
        except ViewError as error:
            raise ModelError(str(error))
        digest = hashlib.sha256(open(netlist_path, "rb").read()).hexdigest()
        if f"# Netlist SHA-256: {digest}" not in view_lines:
            raise ModelError(f"scan chain view {view_path} was not written from {netlist_path}")
        self.compare_chains()

        self.net_ids   = {}
        self.net_names = []
        self.types     = {}
        self.type_list = []
        self.gates     = []
        self.lines     = []
        self.build()

    # ------------------------------------------------------------------
    def compare_chains(self):
        """Each chain of the view against the chain traced in the netlist, cell by cell."""
        outputs = {name: set(cell.outputs) for name, cell in list(self.cells.items()) + list(self.macros.items())}
        self.netlist.build_drivers(outputs)
        for chain in self.chains:
            traced = trace_chain(self.netlist, chain["number"])
            if traced.faults:
                raise ModelError(f"chain {chain['number']} of the netlist: {traced.faults[0]}")
            if len(traced.flops) != len(chain["flops"]):
                raise ModelError(f"chain {chain['number']} holds {len(traced.flops)} flops in the netlist, "
                                 f"{len(chain['flops'])} in the view")
            for position, ((instance, pin, polarity), listed) in enumerate(zip(traced.flops, chain["flops"]), 1):
                name = self.plain(instance.name)
                if (name, pin, polarity) != (listed["instance"], listed["pin"], listed["polarity"]):
                    raise ModelError(f"chain {chain['number']} position {position}: the netlist has {name} {pin} "
                                     f"{POLARITY[polarity]}, the view {listed['instance']} {listed['pin']} "
                                     f"{POLARITY[listed['polarity']]}")
            if traced.inverted != chain["inverted"] or traced.clock != chain["clock"]:
                raise ModelError(f"chain {chain['number']}: polarity or clock differs from the view")

    def net(self, name):
        name = self.netlist.resolve(name)
        if name not in self.net_ids:
            self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_ids[name]

    def gate_type(self, key, inputs, tree):
        if key not in self.types:
            self.types[key] = len(self.type_list)
            table = truth_table(tree, inputs)
            self.type_list.append((key, len(inputs), prime_program(table, len(inputs)), table))
        return self.types[key]

    def add_gate(self, type_id, output, inputs):
        self.gates.append((type_id, output, inputs))
        return len(self.gates) - 1

    @staticmethod
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    def port_bits(self, name):
        if name in self.netlist.widths:
            high, low = self.netlist.widths[name]
            return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        return [name]

    # ------------------------------------------------------------------
    def build(self):
        netlist = self.netlist
        for port in SETUP:
            if port not in netlist.ports:
                raise ModelError(f"port {port} of the test setup is not in the netlist")
        for port in DATA_INPUTS + [SCAN_ENABLE] + CLOCKS:
            if netlist.ports.get(port) != "input":
                raise ModelError(f"input {port} is not in the netlist")

        # pins and sinks
        instances = {}
        sinks     = {}
        drivers   = {}
        for instance in netlist.instances:
            name = self.plain(instance.name)
            if instance.cell in self.cells:
                cell = self.cells[instance.cell]
                kind = cell.kind
            elif instance.cell in self.macros:
                cell = self.macros[instance.cell]
                kind = "macro"
            else:
                raise ModelError(f"instance {name}: no Liberty for cell {instance.cell}")
            pins = {}
            for pin, bits in instance.pins.items():
                if pin in cell.inputs:
                    direction = "input"
                elif pin in cell.outputs:
                    direction = "output"
                else:
                    raise ModelError(f"instance {name}: pin {pin} is not a signal pin of {instance.cell}")
                if kind != "macro" and len(bits) != 1:
                    raise ModelError(f"instance {name}: pin {pin} has {len(bits)} bits")
                pins[pin] = (direction, [self.net(bit) if not bit.startswith("1'b") else bit for bit in bits])
            for pin in cell.inputs:
                if kind != "macro" and pin not in pins:
                    raise ModelError(f"instance {name}: input {pin} is not connected")
            instances[name] = (instance.cell, kind, cell, pins)
            for pin, (direction, nets) in pins.items():
                for bit, net in enumerate(nets):
                    if isinstance(net, str):
                        if direction == "output":
                            raise ModelError(f"instance {name}: output {pin} tied to a constant")
                        continue
                    if direction == "output":
                        if net in drivers:
                            raise ModelError(f"net {self.net_names[net]} has two drivers")
                        drivers[net] = (name, pin, bit)
                    else:
                        sinks.setdefault(net, []).append((name, pin, bit))
        self.instances = instances

        inputs = {}
        for port, direction in netlist.ports.items():
            for bit in self.port_bits(port):
                net = self.net(bit)
                if direction == "input":
                    if net in drivers:
                        raise ModelError(f"input {bit} is driven inside the block")
                    drivers[net] = ("port", bit, 0)
                    inputs[bit] = net
        outputs = {}
        for port, direction in netlist.ports.items():
            if direction == "output":
                for bit in self.port_bits(port):
                    net = self.net(bit)
                    outputs[bit] = net
                    sinks.setdefault(net, []).append(("port", bit, 0))
        for net in range(len(self.net_names)):
            if net not in drivers and net in sinks:
                raise ModelError(f"net {self.net_names[net]} has loads and no driver")
        self.inputs, self.outputs, self.drivers, self.sinks = inputs, outputs, drivers, sinks

        self.find_spares()
        self.trace_clocks()
        self.make_gates()
        self.make_faults()
        self.tag_faults()

    # ------------------------------------------------------------------
    def find_spares(self):
        """Free spare cells by name, with the tie cells that feed them alone."""
        self.spare = {name for name in self.instances if SPARE_CELL.fullmatch(name) and not self.spare_in_use(name)}
        changed = bool(self.spare)
        while changed:
            changed = False
            for name, (cell_name, kind, cell, pins) in self.instances.items():
                if name in self.spare or kind != "logic" or cell.inputs:
                    continue
                loads = [sink for pin in cell.outputs for net in pins.get(pin, ("", []))[1]
                         for sink, _, _ in self.sinks.get(net, [])]
                if loads and all(sink in self.spare for sink in loads):
                    self.spare.add(name)
                    changed = True

    def spare_in_use(self, name):
        """A spare whose output a metal-only change has joined to the logic."""
        cell_name, kind, cell, pins = self.instances[name]
        return any(self.sinks.get(net) for pin in cell.outputs for net in pins.get(pin, ("", []))[1])

    # ------------------------------------------------------------------
    def trace_clocks(self):
        """Clock nets from each clock port through buffers, inverters and clock gates."""
        self.clock_net   = {}
        self.clock_cells = set()
        self.flop_clock  = {}
        self.gate_enable = {}
        stack = [(self.inputs[port], port, ()) for port in CLOCKS]
        while stack:
            net, root, gates = stack.pop()
            if net in self.clock_net:
                raise ModelError(f"clock net {self.net_names[net]} reached twice")
            self.clock_net[net] = (root, gates)
            for name, pin, _ in self.sinks.get(net, []):
                if name == "port":
                    raise ModelError(f"clock net {self.net_names[net]} reaches output {pin}")
                cell_name, kind, cell, pins = self.instances[name]
                if kind == "macro":
                    continue
                if kind == "flop" and pin == cell.clock_pin:
                    self.flop_clock[name] = (root, gates)
                    continue
                if kind == "clock_gate" and pin == cell.clock_pin:
                    self.clock_cells.add(name)
                    out = pins[cell.outputs[0]][1][0]
                    stack.append((out, root, gates + (name,)))
                    continue
                if kind == "logic" and len(cell.inputs) == 1:
                    tree = parse_function(cell.functions[cell.outputs[0]])
                    if tree in (("var", cell.inputs[0]), ("not", ("var", cell.inputs[0]))):
                        self.clock_cells.add(name)
                        stack.append((pins[cell.outputs[0]][1][0], root, gates))
                        continue
                if kind == "sink":
                    self.clock_cells.add(name)
                    continue
                raise ModelError(f"clock net {self.net_names[net]} reaches data pin {name}.{pin}")

    # ------------------------------------------------------------------
    def make_gates(self):
        self.constants = {}
        self.free      = []
        self.sram_out  = []
        self.sram_in   = []
        self.flops     = []
        self.flop_index = {}

        constant_nets = {}
        for value in (0, 1):
            constant_nets[value] = self.net(f"<constant {value}>")
            self.constants[constant_nets[value]] = value

        for bit, net in sorted(self.inputs.items()):
            port = bit.split("[")[0]
            if port in CLOCKS:
                continue
            if port in SETUP:
                self.constants[net] = SETUP[port]
            elif port == SCAN_ENABLE:
                self.scan_enable = net
            elif port in DATA_INPUTS:
                self.free.append((net, bit))
            else:
                raise ModelError(f"input {bit} has no role in the test setup")

        self.domain = self.net("<capture domain clk_fe>")
        self.free.append((self.domain, "capture_domain"))
        self.domain_acq = self.net("<capture domain clk_acq>")
        not_tree = ("not", ("var", "A"))
        self.add_gate(self.gate_type("<not>", ["A"], not_tree), self.domain_acq, [self.domain])

        self.pin_site = {}

        def constant_or_net(item):
            if isinstance(item, str):
                return constant_nets[1 if item == "1'b1" else 0]
            return item

        # logic, tie and clock gate enables
        for name, (cell_name, kind, cell, pins) in sorted(self.instances.items()):
            if name in self.spare or (name in self.clock_cells and kind != "clock_gate"):
                continue
            if kind == "logic":
                out_pin = cell.outputs[0]
                tree    = parse_function(cell.functions[out_pin])
                order   = cell.inputs
                gate = self.add_gate(self.gate_type(cell_name, order, tree), pins[out_pin][1][0] if out_pin in pins else
                                     self.net(f"<open {name}.{out_pin}>"), [constant_or_net(pins[pin][1][0]) for pin in order])
                for position, pin in enumerate(order):
                    self.pin_site[(name, pin)] = ("in", gate, position)
                self.pin_site[(name, out_pin)] = ("net", self.gates[gate][1])
            elif kind == "clock_gate":
                others, function = clock_gate_enable(cell)
                tree  = parse_function(function)
                out   = self.net(f"<enable {name}>")
                gate  = self.add_gate(self.gate_type(cell_name + " enable", others, tree), out,
                                      [constant_or_net(pins[pin][1][0]) for pin in others])
                self.gate_enable[name] = out
                for position, pin in enumerate(others):
                    self.pin_site[(name, pin)] = ("in", gate, position)

        # flops
        capture_inputs = ["PULSE", "ENABLE", "Q"]
        for name, (cell_name, kind, cell, pins) in sorted(self.instances.items()):
            if kind != "flop" or name in self.spare:
                continue
            if name not in self.flop_clock:
                raise ModelError(f"flop {name} has no clock from a clock port")
            state = cell.flop["state"]
            if len(cell.outputs) != 1 or parse_function(cell.functions[cell.outputs[0]]) != ("var", state):
                raise ModelError(f"flop cell {cell_name}: output is not its state")
            next_tree  = parse_function(cell.flop["next_state"])
            clear_tree = parse_function(cell.flop["clear"]) if "clear" in cell.flop else ("const", 0)
            if "preset" in cell.flop:
                raise ModelError(f"flop cell {cell_name}: preset is not modelled")
            data_pins = [pin for pin in cell.inputs if pin != cell.clock_pin]
            order = capture_inputs + data_pins
            tree = ("and", ("not", clear_tree),
                    ("or", ("and", ("and", ("var", "PULSE"), ("var", "ENABLE")), next_tree),
                           ("and", ("not", ("and", ("var", "PULSE"), ("var", "ENABLE"))), ("var", "Q"))))
            root, gates = self.flop_clock[name]
            pulse = self.domain if root == "clk_fe" else self.domain_acq
            if len(gates) > 1:
                raise ModelError(f"flop {name} is under {len(gates)} clock gates in series")
            enable = self.gate_enable[gates[0]] if gates else constant_nets[1]
            q_net = pins[cell.outputs[0]][1][0]
            capture = self.net(f"<capture {name}>")
            gate = self.add_gate(self.gate_type(cell_name + " capture", order, tree), capture,
                                 [pulse, enable, q_net] + [constant_or_net(pins[pin][1][0]) for pin in data_pins])
            for position, pin in enumerate(data_pins):
                self.pin_site[(name, pin)] = ("in", gate, 3 + position)
            self.pin_site[(name, cell.outputs[0])] = ("net", q_net)
            clear_pins = variables(clear_tree)
            scan_enable = [pin for pin in data_pins if cell.roles.get(pin) == "scan_enable"]
            scan_in     = [pin for pin in data_pins if cell.roles.get(pin) == "scan_in"]
            data        = [pin for pin in data_pins if cell.roles.get(pin) == "data"]
            if len(clear_pins) != 1 or len(scan_enable) != 1 or len(scan_in) != 1 or len(data) != 1:
                raise ModelError(f"flop cell {cell_name}: clear, scan enable, scan input or data not found in its Liberty")
            roles = [3 + data_pins.index(pin) for pin in clear_pins + scan_enable + scan_in + data]
            self.flop_index[name] = len(self.flops)
            self.flops.append({"name": name, "q": q_net, "capture": capture, "gate": gate, "domain": root,
                               "data_pins": data_pins, "cell": cell_name, "roles": roles})

        # macros: outputs are unknown sources, inputs are unobserved loads
        self.macro_names = []
        for name, (cell_name, kind, cell, pins) in sorted(self.instances.items()):
            if kind != "macro":
                continue
            index = len(self.macro_names)
            self.macro_names.append(name)
            for pin, (direction, nets) in pins.items():
                for net in nets:
                    if isinstance(net, str):
                        continue
                    if direction == "output":
                        self.sram_out.append((net, index))
                    elif net not in self.clock_net:
                        self.sram_in.append((net, index, self.pin_class(pin)))

        # every net with loads must have a source in the model
        sourced = set(self.constants) | {net for net, _ in self.free} | {net for net, _ in self.sram_out}
        sourced |= {output for _, output, _ in self.gates} | {flop["q"] for flop in self.flops}
        sourced |= {self.scan_enable}
        for type_id, output, inputs in self.gates:
            for net in inputs:
                if net not in sourced:
                    raise ModelError(f"net {self.net_names[net]} feeds logic and has no source in the model")

    # ------------------------------------------------------------------
    @staticmethod
    def pin_class(pin):
        """Macro input class for the test point estimate: 1 write data, 2 address, 4 enables, masks and BIST."""
        if re.fullmatch(r"[AB]_DIN", pin):
            return 1
        if re.fullmatch(r"[AB]_ADDR", pin):
            return 2
        return 4

    def frozen_flops(self, name, pin):
        """Flops whose clock stops under a stuck clock pin."""
        cell_name, kind, cell, pins = self.instances[name]
        if kind == "flop":
            return [self.flop_index[name]], []
        if kind == "sink":
            return [], []
        out = pins[cell.outputs[0]][1][0]
        found, macros = [], set()
        stack = [out]
        while stack:
            net = stack.pop()
            for sink, sink_pin, _ in self.sinks.get(net, []):
                if sink == "port":
                    continue
                sink_cell, sink_kind, sink_model, sink_pins = self.instances[sink]
                if sink_kind == "flop":
                    found.append(self.flop_index[sink])
                elif sink_kind == "macro":
                    macros.add(self.macro_names.index(sink))
                elif sink_kind in ("logic", "clock_gate") and sink in self.clock_cells:
                    stack.append(sink_pins[sink_model.outputs[0]][1][0])
        return sorted(found), sorted(macros)

    def make_faults(self):
        """Every stuck-at fault of every signal pin, collapsed by equivalence."""
        faults = []
        index  = {}
        for name, (cell_name, kind, cell, pins) in sorted(self.instances.items()):
            if kind == "macro":
                continue
            for pin in cell.inputs + cell.outputs:
                for value in (0, 1):
                    index[(name, pin, value)] = len(faults)
                    faults.append((name, pin, value))
        parent = list(range(len(faults)))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def union(first, second):
            first, second = find(first), find(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

        # an input at a value that fixes the output
        for name, (cell_name, kind, cell, pins) in self.instances.items():
            if kind != "logic":
                continue
            tree   = parse_function(cell.functions[cell.outputs[0]])
            inputs = cell.inputs
            table  = truth_table(tree, inputs)
            size   = 1 << len(inputs)
            for position, pin in enumerate(inputs):
                for value in (0, 1):
                    outs = {(table >> m) & 1 for m in range(size) if (m >> position) & 1 == value}
                    if len(outs) == 1:
                        union(index[(name, pin, value)], index[(name, cell.outputs[0], outs.pop())])

        # a net with one load
        for net, loads in self.sinks.items():
            if len(loads) != 1 or loads[0][0] == "port":
                continue
            driver = self.drivers.get(net)
            if not driver or driver[0] == "port":
                continue
            load_name, load_pin, _ = loads[0]
            if self.instances[load_name][1] == "macro" or self.instances[driver[0]][1] == "macro":
                continue
            for value in (0, 1):
                union(index[(driver[0], driver[1], value)], index[(load_name, load_pin, value)])

        classes = {}
        for number in range(len(faults)):
            classes.setdefault(find(number), []).append(number)
        self.all_faults = faults
        self.collapsed  = []
        self.members    = []
        for root in sorted(classes):
            name, pin, value = faults[root]
            self.collapsed.append((name, pin, value, len(classes[root])))
            self.members.append([faults[member] for member in classes[root]])

    # ------------------------------------------------------------------
    def buffer_output(self, name):
        """Output net of a buffer or inverter, with 1 where it inverts, or None for any other cell."""
        cell_name, kind, cell, pins = self.instances[name]
        if kind != "logic" or len(cell.inputs) != 1 or name in self.spare:
            return None
        tree = parse_function(cell.functions[cell.outputs[0]])
        if tree == ("var", cell.inputs[0]):
            return pins[cell.outputs[0]][1][0], 0
        if tree == ("not", ("var", cell.inputs[0])):
            return pins[cell.outputs[0]][1][0], 1
        return None

    def port_value(self, net, port):
        """Value of the net with the port at its test setup value, where buffers and inverters alone lie between."""
        parity = 0
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return SETUP[port] ^ parity if driver[1] == port else None
            following = self.buffer_output(driver[0])
            if following is None:
                return None
            parity ^= following[1]
            cell = self.instances[driver[0]]
            net = cell[3][cell[2].inputs[0]][1][0]

    def bist_port_reach(self, net, memo):
        """Macro reached where the net feeds only BIST data or address pins through buffers, else None."""
        if net in memo:
            return memo[net]
        memo[net] = None
        macro = None
        loads = self.sinks.get(net, [])
        for sink, pin, _ in loads:
            if sink == "port":
                return None
            if self.instances[sink][1] == "macro":
                if not BIST_PORT.fullmatch(pin):
                    return None
                macro = self.macro_names.index(sink)
                continue
            following = self.buffer_output(sink)
            if following is None:
                return None
            reached = self.bist_port_reach(following[0], memo)
            if reached is None:
                return None
            macro = reached
        memo[net] = macro if loads else None
        return memo[net]

    def tag_faults(self):
        """Faults that the patterns can't show by design: spare cells, and the bypass paths that only the memory BIST reads."""
        tags = {}
        for name in self.spare:
            cell = self.instances[name][2]
            for pin in cell.inputs + cell.outputs:
                for value in (0, 1):
                    tags[(name, pin, value)] = ("spare", -1)

        mux_macro = {}

        # The array input of a bypass mux passes only with the select at 0,
        # where the patterns see an unknown array. A select forced to 1 feeds
        # write data to the BIST comparators, and a select forced to 0 is
        # seen by neither, since the BIST runs with the select at 0.
        for name, (cell_name, kind, cell, pins) in self.instances.items():
            if not BYPASS_MUX.fullmatch(name):
                continue
            # placement may buffer the array net on its way to the mux
            path, net = [(name, "A0")], pins["A0"][1][0]
            driver = self.drivers.get(net)
            while driver and driver[0] != "port" and self.buffer_output(driver[0]) and len(self.sinks.get(net, [])) == 1:
                buffer = self.instances[driver[0]]
                path += [(driver[0], buffer[2].outputs[0]), (driver[0], buffer[2].inputs[0])]
                net = buffer[3][buffer[2].inputs[0]][1][0]
                driver = self.drivers.get(net)
            if not driver or driver[0] == "port" or self.instances[driver[0]][1] != "macro" or len(self.sinks.get(net, [])) != 1:
                raise ModelError(f"bypass mux {name}: its A0 input is not a macro output")
            macro = self.macro_names.index(driver[0])
            mux_macro[name] = macro
            for cell, pin in path:
                for value in (0, 1):
                    tags[(cell, pin, value)] = ("bist_array", macro)
            tags[(name, "S", 0)] = ("select_zero", macro)
            tags[(name, "S", 1)] = ("bist_select", macro)

        for name, (cell_name, kind, cell, pins) in self.instances.items():
            if not BYPASS_SELECT.fullmatch(name):
                continue
            tree, macros, stack = [], set(), [(pins[cell.outputs[0]][1][0], 0, name, cell.outputs[0])]
            while stack:
                net, parity, driver, driver_pin = stack.pop()
                tree.append((driver, driver_pin, parity))
                for sink, pin, _ in self.sinks.get(net, []):
                    if sink != "port" and BYPASS_MUX.fullmatch(sink) and pin == "S":
                        macros.add(mux_macro[sink])
                        continue
                    following = None if sink == "port" else self.buffer_output(sink)
                    if following is None:
                        raise ModelError(f"bypass select {name} reaches {sink}.{pin}, which is no mux select")
                    tree.append((sink, self.instances[sink][2].inputs[0], parity))
                    stack.append((following[0], parity ^ following[1], sink, self.instances[sink][2].outputs[0]))
            if len(macros) != 1:
                raise ModelError(f"bypass select {name} reaches the muxes of {len(macros)} macros")
            macro = macros.pop()

            # The run flag input stuck at its idle value leaves the select to
            # test_bypass, which the BIST run on the tester holds at 1 too.
            table  = truth_table(parse_function(cell.functions[cell.outputs[0]]), cell.inputs)
            bypass = {pin: self.port_value(pins[pin][1][0], BYPASS_PORT) for pin in cell.inputs}
            bypass = {pin: value for pin, value in bypass.items() if value is not None}
            if len(bypass) != 1 or len(cell.inputs) != 2:
                raise ModelError(f"bypass select {name} does not read {BYPASS_PORT} on one of two inputs")
            (pin, level), = bypass.items()
            flag = cell.inputs[1 - cell.inputs.index(pin)]
            for value in (0, 1):
                minterm = (level << cell.inputs.index(pin)) | (value << cell.inputs.index(flag))
                if (table >> minterm) & 1:
                    tags[(name, flag, value)] = ("bist_select", macro)
            for driver, pin, parity in tree:
                for value in (0, 1):
                    tags[(driver, pin, value)] = ("bist_select" if value ^ parity else "select_zero", macro)

        memo = {}
        for name, (cell_name, kind, cell, pins) in self.instances.items():
            if kind in ("macro", "sink") or name in self.spare:
                continue
            following = self.buffer_output(name)
            sites = [pin for pin in cell.outputs if pin in pins]
            if following is not None:
                sites += cell.inputs
            for pin in sites:
                net = pins[cell.outputs[0]][1][0] if pin in cell.inputs else pins[pin][1][0]
                macro = self.bist_port_reach(net, memo)
                if macro is not None:
                    for value in (0, 1):
                        tags.setdefault((name, pin, value), ("bist_port", macro))

        order = ["spare", "bist_array", "bist_select", "select_zero", "bist_port"]
        self.special = {}
        members = self.members
        for number, (name, pin, value, count) in enumerate(self.collapsed):
            found = [tags[fault] for fault in members[number] if fault in tags]
            if found:
                self.special[number] = min(found, key=lambda item: order.index(item[0]))

    # ------------------------------------------------------------------
    def site(self, name, pin, value):
        cell_name, kind, cell, pins = self.instances[name]
        if (name, pin) in self.pin_site:
            return self.pin_site[(name, pin)]
        if name in self.clock_cells or (kind == "flop" and pin == cell.clock_pin):
            return ("clock", self.frozen_flops(name, pin))
        if kind == "sink":
            return ("none",)
        if kind == "logic" and pin in cell.outputs:
            return ("none",)
        raise ModelError(f"pin {name}.{pin} has no place in the model")

    @staticmethod
    def prefix_unit(name):
        parts = name.split(".")
        if parts[0] == "u_search_core" and len(parts) > 2:
            return ".".join(parts[:2])
        return parts[0]

    def units(self):
        """Unit of each instance: its own prefix, or else that of the first named cell that it drives."""
        found = {}
        for name in self.instances:
            if name in self.spare:
                found[name] = "(spare cells)"
            elif TEST_POINT.fullmatch(name):
                found[name] = "(test points)"
            elif name in self.clock_cells:
                found[name] = "(clock trees)"
            elif "." in name:
                found[name] = self.prefix_unit(name)
        for start in sorted(self.instances):
            if start in found:
                continue
            path, name = [], start
            while name not in found:
                path.append(name)
                cell_name, kind, cell, pins = self.instances[name]
                following = None
                for pin in cell.outputs:
                    for net in pins.get(pin, ("", []))[1]:
                        for sink, sink_pin, _ in self.sinks.get(net, []):
                            following = "port" if sink == "port" else sink
                            break
                        if following:
                            break
                    if following:
                        break
                if following is None or following == "port" or following in path:
                    found[name] = "(top level)"
                    break
                name = following
            unit = found[name]
            for item in path:
                found[item] = unit
        return found

    def write_flops(self, path):
        with open(path, "w") as out:
            for number, flop in enumerate(self.flops):
                out.write(f"{number} {flop['name']} {flop['cell']} {flop['domain']}\n")

    def write(self, path, faults_path):
        with open(path, "w") as out:
            out.write(f"nets {len(self.net_names)}\n")
            out.write(f"types {len(self.type_list)}\n")
            for key, count, rpn, table in self.type_list:
                out.write(f"type {count} {' '.join(rpn)}\n")
            out.write(f"gates {len(self.gates)}\n")
            for type_id, output, inputs in self.gates:
                out.write(f"gate {type_id} {output} {' '.join(map(str, inputs))}\n")
            for net, value in sorted(self.constants.items()):
                out.write(f"const {net} {value}\n")
            out.write(f"scan_enable {self.scan_enable}\n")
            for port in RESETS:
                out.write(f"reset {self.inputs[port]}\n")
            for net, bit in self.free:
                out.write(f"free {net} {bit}\n")
            for net, macro in self.sram_out:
                out.write(f"sram_out {net} {macro}\n")
            for net, macro, kind in self.sram_in:
                out.write(f"sram_in {net} {macro} {kind}\n")
            for bit, net in sorted(self.outputs.items()):
                out.write(f"output {net} {bit}\n")
            position = {}
            for chain in self.chains:
                for number, flop in enumerate(chain["flops"]):
                    position[flop["instance"]] = (chain["number"], number, flop["polarity"])
            for number, flop in enumerate(self.flops):
                if flop["name"] not in position:
                    raise ModelError(f"scan flop {flop['name']} is not in the scan chain view")
                chain, place, polarity = position[flop["name"]]
                out.write(f"flop {flop['q']} {flop['gate']} {chain} {place} {polarity} "
                          f"{1 if flop['domain'] == 'clk_fe' else 0} {' '.join(map(str, flop['roles']))}\n")
            for chain in self.chains:
                for flop in chain["flops"]:
                    if flop["instance"] not in self.flop_index:
                        raise ModelError(f"scan chain view lists {flop['instance']}, which is no scan flop of the netlist")
                    if flop["pin"] != "Q":
                        raise ModelError(f"scan chain view takes {flop['instance']} from {flop['pin']}")
                root = self.flop_clock[chain["flops"][0]["instance"]][0]
                if root != chain["clock"]:
                    raise ModelError(f"chain {chain['number']} is shifted by {root}, the view says {chain['clock']}")
                out.write(f"chain {chain['number']} {len(chain['flops'])} {chain['inverted']}\n")
            out.write(f"faults {len(self.collapsed)}\n")
            for number, (name, pin, value, members) in enumerate(self.collapsed):
                if self.special.get(number, ("",))[0] == "spare":
                    out.write(f"fault {value} none\n")
                    continue
                site = self.site(name, pin, value)
                if site[0] == "clock":
                    flops, macros = site[1]
                    out.write(f"fault {value} clock {macros[0] if macros else -1} {len(flops)} {' '.join(map(str, flops))}\n")
                elif site[0] == "none":
                    out.write(f"fault {value} none\n")
                else:
                    out.write(f"fault {value} {site[0]} {' '.join(map(str, site[1:]))}\n")
            for number, (code, macro) in sorted(self.special.items()):
                out.write(f"special {number} {code} {macro}\n")
        units = self.units()
        with open(faults_path, "w") as out:
            for number, (name, pin, value, members) in enumerate(self.collapsed):
                out.write(f"{number} {name} {pin} {value} {self.instances[name][0]} {members} {units[name]}\n")


def main():
    parser = argparse.ArgumentParser(description="test model of a scan netlist")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--view", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--flops", required=True)
    arguments = parser.parse_args()
    try:
        model = Model(arguments.netlist, arguments.liberty, arguments.macro_liberty, arguments.view)
        model.write(arguments.model, arguments.faults)
        model.write_flops(arguments.flops)
    except (ModelError, NetlistError, OSError) as error:
        print(f"model: FAIL, {error}")
        return 1
    digest = hashlib.sha256(open(arguments.netlist, "rb").read()).hexdigest()
    kinds = {}
    for name, (cell_name, kind, cell, pins) in model.instances.items():
        kinds[kind] = kinds.get(kind, 0) + 1
    lines = [f"netlist {arguments.netlist}", f"netlist_sha256 {digest}",
             f"instances {len(model.instances)}"] + [f"instances_{kind} {count}" for kind, count in sorted(kinds.items())] + [
             f"clock_cells {len(model.clock_cells)}", f"flops {len(model.flops)}", f"macros {len(model.macro_names)}",
             f"gates {len(model.gates)}", f"nets {len(model.net_names)}",
             f"faults_uncollapsed {len(model.all_faults)}", f"faults_collapsed {len(model.collapsed)}"]
    lines += [f"macro {number} {name}" for number, name in enumerate(model.macro_names)]
    with open(arguments.summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("model: " + ", ".join(lines[2:10]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
