#!/usr/bin/env python3
# ============================================================================
# scan_netlist.py : scan chains of a flat netlist and their view
# ============================================================================
import argparse
import hashlib
import os
import re
import sys

CHAINS   = 8
FE_CHAIN = 7
CLOCKS   = ("clk_acq", "clk_fe")

SCAN_FLOP    = re.compile(r"sg13g2_sdfrbp(q)?_\d+$")
BUFFER       = re.compile(r"sg13g2_(buf_\d+|dlygate\w+|dlyb\w+)$")
INVERTER     = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE   = re.compile(r"sg13g2_(s)?lgcp_\d+$")
TIE_CELL     = re.compile(r"sg13g2_tie(lo|hi)$")

PLAIN_NAME   = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# output pins of every module in the models
def read_cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        with open(path) as model:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", model.read(), flags=re.DOTALL)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = outputs.setdefault(module.group(1), set())
            for declaration in re.finditer(r"\boutput\b([^;]*);", module.group(2)):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg)\b", " ", declaration.group(1))
                pins.update(name.strip() for name in names.split(",") if name.strip())
    if not outputs:
        raise NetlistError("no cell models read")
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Instance:
    def __init__(self, cell, name, start, end):
        self.cell  = cell
        self.name  = name
        self.pins  = {}
        self.start = start
        self.end   = end


class Netlist:
    def __init__(self, path):
        self.path      = path
        self.text      = open(path).read()
        self.top       = None
        self.ports     = {}
        self.widths    = {}
        self.instances = []
        self.alias     = {}
        self.parse()

    # tokens with their offsets, whitespace and comments dropped
    def tokens(self):
        result = []
        line   = 1
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "other":
                raise NetlistError(f"{self.path}:{line}: unexpected character {match.group()!r}")
            if kind != "space":
                result.append((kind, match.group(), match.start(), line))
            line += match.group().count("\n")
        return result

    def parse(self):
        tokens   = self.tokens()
        position = 0

        def peek(offset=0):
            index = position + offset
            return tokens[index] if index < len(tokens) else ("end", "", len(self.text), 0)

        def take(expected=None):
            nonlocal position
            token = peek()
            if expected is not None and token[1] != expected:
                raise NetlistError(f"{self.path}:{token[3]}: expected {expected!r}, found {token[1]!r}")
            position += 1
            return token

        def identifier():
            kind, text, _, line = take()
            if kind == "escaped":
                return text
            if kind == "name":
                return text
            raise NetlistError(f"{self.path}:{line}: expected a name, found {text!r}")

        def range_of():
            take("[")
            high = int(take()[1])
            take(":")
            low = int(take()[1])
            take("]")
            return high, low

        def bits_of(name, high, low):
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]

        # a net reference, a constant or a concatenation, as a list of bits
        def expression():
            kind, text, _, line = peek()
            if text == "{":
                take("{")
                bits = expression()
                while peek()[1] == ",":
                    take(",")
                    bits += expression()
                take("}")
                return bits
            if kind == "number":
                take()
                match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", text)
                if not match:
                    raise NetlistError(f"{self.path}:{line}: constant {text!r} not read")
                digits = match.group(2).replace("_", "")
                width  = int(match.group(1))
                digits = digits.rjust(width, "0")[-width:]
                return [f"1'b{digit.lower()}" for digit in digits]
            name = identifier()
            if peek()[1] == "[":
                if peek(2)[1] == ":":
                    high, low = range_of()
                    return bits_of(name, high, low)
                take("[")
                index = int(take()[1])
                take("]")
                return [f"{name}[{index}]"]
            if name in self.widths:
                return bits_of(name, *self.widths[name])
            return [name]

        # module header
        take("module")
        self.top = identifier()
        take("(")
        while peek()[1] != ")":
            identifier()
            if peek()[1] == ",":
                take(",")
        take(")")
        take(";")

        while True:
            kind, text, start, line = peek()
            if kind == "end":
                raise NetlistError(f"{self.path}: no endmodule")
            if text == "endmodule":
                take()
                break

            if text in ("input", "output", "inout", "wire"):
                take()
                bounds = range_of() if peek()[1] == "[" else None
                while True:
                    name = identifier()
                    if bounds:
                        self.widths[name] = bounds
                    if text != "wire":
                        self.ports[name] = text
                    if peek()[1] != ",":
                        break
                    take(",")
                take(";")
                continue

            if text == "assign":
                take()
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}:{line}: assignment widths differ")
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue

            if kind in ("name", "escaped"):
                cell = identifier()
                if peek()[1] == "#":
                    raise NetlistError(f"{self.path}:{line}: parameters on instance of {cell} not read")
                name     = identifier()
                instance = Instance(cell, name, start, None)
                take("(")
                while peek()[1] != ")":
                    take(".")
                    pin = identifier()
                    take("(")
                    instance.pins[pin] = [] if peek()[1] == ")" else expression()
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                instance.end = peek()[2] + 1
                take(";")
                self.instances.append(instance)
                continue

            raise NetlistError(f"{self.path}:{line}: statement not read: {text!r}")

        if peek()[0] != "end":
            raise NetlistError(f"{self.path}:{peek()[3]}: text after endmodule")

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------
    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def build_drivers(self, cell_outputs):
        self.drivers = {}
        for name, direction in self.ports.items():
            if direction == "input":
                bits = [f"{name}[{i}]" for i in range(min(self.widths[name]), max(self.widths[name]) + 1)] \
                    if name in self.widths else [name]
                for bit in bits:
                    self.drivers.setdefault(bit, []).append(("port", bit))
        for instance in self.instances:
            if instance.cell not in cell_outputs:
                raise NetlistError(f"no model for cell {instance.cell} of {instance.name}")
            for pin, bits in instance.pins.items():
                if pin in cell_outputs[instance.cell]:
                    for bit in bits:
                        self.drivers.setdefault(self.resolve(bit), []).append((instance, pin))

    def driver(self, net):
        net = self.resolve(net)
        if net.startswith("1'b"):
            return ("constant", net)
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return ("undriven" if not found else "multiple", net)
        return found[0]

    # source through buffers and inverters, with the number of inversions
    def source(self, net):
        inversions = 0
        while True:
            found = self.driver(net)
            if isinstance(found[0], Instance):
                instance, pin = found
                if BUFFER.match(instance.cell):
                    net = self.single(instance, "A")
                    continue
                if INVERTER.match(instance.cell):
                    inversions += 1
                    net = self.single(instance, "A")
                    continue
            return found, inversions

    def single(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            return "1'bz"
        return bits[0]

    # clock port of a flop, through buffers and clock gates
    def clock_root(self, instance):
        net        = self.single(instance, "CLK")
        inversions = 0
        while True:
            found, count = self.source(net)
            inversions += count
            if found[0] == "port":
                return found[1] if inversions % 2 == 0 else f"inverted {found[1]}"
            if isinstance(found[0], Instance) and CLOCK_GATE.match(found[0].cell):
                net = self.single(found[0], "CLK")
                continue
            return f"clock from {found[0] if isinstance(found[0], str) else found[0].cell} at {net}"


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
class Chain:
    def __init__(self, number):
        self.number   = number
        self.scan_in  = f"scan_in[{number}]"
        self.scan_out = f"scan_out[{number}]"
        self.clock    = "clk_fe" if number == FE_CHAIN else "clk_acq"
        self.flops    = []
        self.inverted = 0
        self.faults   = []


# Flops of one chain, walked from scan_out back to scan_in. Each flop gets the
# output pin that drives the chain on and the polarity of its Q against the
# scan_in port.
def trace_chain(netlist, number):
    chain      = Chain(number)
    faults     = chain.faults
    flops      = []
    inversions = []
    net        = chain.scan_out
    seen       = set()
    while True:
        found, count = netlist.source(net)
        inversions.append(count)
        if found[0] == "port":
            if found[1] != chain.scan_in:
                faults.append(f"reaches port {found[1]} instead of {chain.scan_in}")
            break
        if found == ("constant", "1'bz"):
            faults.append(f"cut: open scan input after {len(flops)} flops from scan_out")
            break
        if not isinstance(found[0], Instance):
            faults.append(f"cut: {found[0]} net {found[1]} after {len(flops)} flops from scan_out")
            break
        instance, pin = found
        if not SCAN_FLOP.match(instance.cell):
            faults.append(f"cut: net {net} driven by {instance.cell} {instance.name} after {len(flops)} flops")
            break
        if instance.name in seen:
            faults.append(f"loop at {instance.name}")
            break
        seen.add(instance.name)
        if pin not in ("Q", "Q_N"):
            faults.append(f"flop {instance.name} drives the chain from pin {pin}")
            break
        flops.append((instance, pin))
        net = netlist.single(instance, "SCD")

    # polarity from scan_in forward
    flops.reverse()
    inversions.reverse()
    level = inversions[0]
    for (instance, pin), count in zip(flops, inversions[1:]):
        chain.flops.append((instance, pin, level % 2))
        level += count + (pin == "Q_N")
    chain.inverted = level % 2

    for instance, _, _ in chain.flops:
        root = netlist.clock_root(instance)
        if root != chain.clock:
            faults.append(f"flop {instance.name} clocked by {root}, not {chain.clock}")
        enable, count = netlist.source(netlist.single(instance, "SCE"))
        if enable != ("port", "scan_en") or count % 2:
            origin = enable[0].cell if isinstance(enable[0], Instance) else enable[1]
            faults.append(f"flop {instance.name} takes its scan enable from {origin}, not scan_en")
    return chain


def load(arguments):
    outputs = read_cell_outputs(arguments.models)
    netlist = Netlist(arguments.netlist)
    netlist.build_drivers(outputs)
    netlist.cell_outputs = outputs
    return netlist


# Spare flops for metal-only changes take every input from a tie cell and
# drive nothing, so they stay off the chains.
def spare_flops(netlist, flops):
    outputs = netlist.cell_outputs
    read    = set()
    for instance in netlist.instances:
        for pin, bits in instance.pins.items():
            if pin not in outputs[instance.cell]:
                read.update(netlist.resolve(bit) for bit in bits)
    for name, direction in netlist.ports.items():
        if direction == "output":
            bits = [f"{name}[{i}]" for i in range(min(netlist.widths[name]), max(netlist.widths[name]) + 1)] \
                if name in netlist.widths else [name]
            read.update(netlist.resolve(bit) for bit in bits)

    spares = []
    for instance in flops:
        tied   = bool(instance.pins.get("CLK"))
        unread = True
        for pin, bits in instance.pins.items():
            if pin in outputs[instance.cell]:
                unread = unread and not any(netlist.resolve(bit) in read for bit in bits)
                continue
            for bit in bits:
                found = netlist.driver(bit)
                if found[0] != "constant" and not (isinstance(found[0], Instance) and TIE_CELL.match(found[0].cell)):
                    tied = False
        if tied and unread:
            spares.append(instance)
    return spares


# ----------------------------------------------------------------------------
# Scan chain view
# ----------------------------------------------------------------------------
POLARITY = ("true", "inverted")

VIEW_FORMAT = """\
#
# A line that starts with # is a comment. Each chain is a section of lines:
#   chain <number> <scan-in port> <scan-out port> <clock> <length> <polarity at scan-out>
#   <position> <instance> <output pin> <polarity>     (one line for each flop)
#   end
# Flops are listed in shift order, position 1 next to the scan-in port. The
# output pin is the one that drives the chain on. The polarity is true where
# the flop's Q holds the bit driven on the scan-in port, and inverted where it
# holds the complement. Instance names are those of the netlist, without the
# escape character of Verilog. A chain shifts one bit on each rising edge of
# its clock port while test_mode and scan_en are held at 1.
"""


class ViewError(Exception):
    pass


def write_view(path, netlist, chains):
    with open(netlist.path, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()
    width = max(len(instance.name.lstrip("\\")) for chain in chains for instance, _, _ in chain.flops)
    lines  = [f"# Scan chains of {netlist.top} in shift order",
              f"# Netlist: {netlist.path}",
              f"# Netlist SHA-256: {digest}",
              "# Written by checks/scan_netlist.py view"]
    lines += VIEW_FORMAT.rstrip("\n").split("\n")
    for chain in chains:
        lines.append("")
        lines.append(f"chain {chain.number} {chain.scan_in} {chain.scan_out} {chain.clock} "
                     f"{len(chain.flops)} {POLARITY[chain.inverted]}")
        for position, (instance, pin, polarity) in enumerate(chain.flops, 1):
            name = instance.name.lstrip("\\")
            lines.append(f"{position:5} {name:{width}} {pin:3} {POLARITY[polarity]}")
        lines.append("end")

    # a failed write must not leave a view behind
    partial = path + ".partial"
    with open(partial, "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(partial, path)


# Sections of a view as dictionaries. Every line must be read, or the view
# is refused.
def read_view(path):
    chains    = []
    chain     = None
    instances = {}
    with open(path) as view:
        lines = view.read().split("\n")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        where  = f"{path}:{number}"
        if not fields or fields[0].startswith("#"):
            continue

        if fields[0] == "chain":
            if chain is not None:
                raise ViewError(f"{where}: chain {chain['number']} has no end")
            if len(fields) != 7 or not fields[1].isdigit() or not fields[5].isdigit():
                raise ViewError(f"{where}: chain line not read: {line.strip()}")
            chain = {"number": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                     "clock": fields[4], "length": int(fields[5]), "flops": []}
            if fields[6] not in POLARITY:
                raise ViewError(f"{where}: polarity {fields[6]!r} is neither true nor inverted")
            chain["inverted"] = POLARITY.index(fields[6])
            if chain["number"] != len(chains):
                raise ViewError(f"{where}: chain {chain['number']} where chain {len(chains)} was due")
            continue

        if chain is None:
            raise ViewError(f"{where}: line outside a chain: {line.strip()}")

        if fields == ["end"]:
            if len(chain["flops"]) != chain["length"] or not chain["flops"]:
                raise ViewError(f"{where}: chain {chain['number']} has length {chain['length']} "
                                f"but lists {len(chain['flops'])} flops")
            chains.append(chain)
            chain = None
            continue

        if len(fields) != 4 or not fields[0].isdigit():
            raise ViewError(f"{where}: flop line not read: {line.strip()}")
        position, instance, pin, polarity = fields
        if int(position) != len(chain["flops"]) + 1:
            raise ViewError(f"{where}: position {position} where {len(chain['flops']) + 1} was due")
        if pin not in ("Q", "Q_N"):
            raise ViewError(f"{where}: output pin {pin!r} is neither Q nor Q_N")
        if polarity not in POLARITY:
            raise ViewError(f"{where}: polarity {polarity!r} is neither true nor inverted")
        if instance in instances:
            raise ViewError(f"{where}: {instance} is listed already at {instances[instance]}")
        instances[instance] = where
        chain["flops"].append({"instance": instance, "pin": pin, "polarity": POLARITY.index(polarity),
                               "line": number - 1})

    if chain is not None:
        raise ViewError(f"{path}: chain {chain['number']} has no end")
    if not chains:
        raise ViewError(f"{path}: no chain")
    return chains, lines


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def command_view(arguments):
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    netlist = load(arguments)
    chains  = []
    failed  = False
    for number in range(CHAINS):
        chain = trace_chain(netlist, number)
        chains.append(chain)
        print(f"chain {number}  {chain.clock:8} {len(chain.flops):5} flops  {POLARITY[chain.inverted]}")
        for fault in chain.faults[:10]:
            print(f"  FAIL {fault}")
        if len(chain.faults) > 10:
            print(f"  FAIL {len(chain.faults) - 10} more faults")
        if chain.faults or not chain.flops:
            failed = True

    # every scan flop but the spares must be on a chain
    total    = sum(len(chain.flops) for chain in chains)
    on_chain = {instance.name for chain in chains for instance, _, _ in chain.flops}
    off      = [instance for instance in netlist.instances
                if SCAN_FLOP.match(instance.cell) and instance.name not in on_chain]
    spares   = spare_flops(netlist, off)
    if spares:
        print(f"{len(spares)} spare scan flops off the chains, every input tied and no output read")
    if len(off) != len(spares):
        print(f"FAIL {total + len(off)} scan flops in the netlist, {total} on chains and {len(spares)} spares")
        failed = True

    if failed:
        print(f"FAIL no view written, the chains of {netlist.path} are not whole")
        return 1
    write_view(arguments.output, netlist, chains)
    print(f"view of {len(chains)} chains and {total} flops in {arguments.output}")
    return 0


def command_cut(arguments):
    netlist = load(arguments)
    chain   = trace_chain(netlist, arguments.chain)
    if chain.faults or len(chain.flops) < 3:
        raise NetlistError(f"chain {arguments.chain} is not whole before the cut")

    # the scan input of the middle flop is left open
    flop       = chain.flops[len(chain.flops) // 2][0]
    text       = netlist.text[flop.start:flop.end]
    cut, count = re.subn(r"\.SCD\s*\((?:[^()]*)\)", ".SCD()", text)
    if count != 1:
        raise NetlistError(f"scan input of {flop.name} not found")
    with open(arguments.output, "w") as output:
        output.write(netlist.text[:flop.start] + cut + netlist.text[flop.end:])
    print(f"chain {arguments.chain} cut at flop {len(chain.flops) // 2} of {len(chain.flops)}: {flop.name}")
    return 0


# The first spare flop is clocked by clk_acq, so that it is neither a
# spare nor on a chain.
def command_clock_spare(arguments):
    netlist = load(arguments)
    spares  = spare_flops(netlist, [instance for instance in netlist.instances if SCAN_FLOP.match(instance.cell)])
    if not spares:
        raise NetlistError(f"no spare scan flop in {netlist.path}")
    flop           = spares[0]
    text           = netlist.text[flop.start:flop.end]
    clocked, count = re.subn(r"\.CLK\s*\((?:[^()]*)\)", ".CLK(clk_acq)", text)
    if count != 1:
        raise NetlistError(f"clock pin of {flop.name} not found")
    with open(arguments.output, "w") as output:
        output.write(netlist.text[:flop.start] + clocked + netlist.text[flop.end:])
    print(f"spare flop {flop.name} clocked by clk_acq")
    return 0


def port_bit(port, name, where):
    match = re.fullmatch(rf"{name}\[(\d+)\]", port)
    if not match:
        raise ViewError(f"{where}: port {port} is not a bit of {name}")
    return int(match.group(1))


def hierarchical(instance):
    if PLAIN_NAME.fullmatch(instance):
        return f"scan_shift_tb.dut.{instance}.Q"
    return f"scan_shift_tb.dut.\\{instance} .Q"


def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


# Source of the scan shift testbench: a package with the chains' ports,
# clocks, lengths and polarities, and a module with the Q of every listed flop
# by hierarchical reference, position p of a chain in bit p - 1.
def command_bench(arguments):
    chains, _ = read_view(arguments.view)
    width     = max(chain["length"] for chain in chains)
    for chain in chains:
        where = f"{arguments.view}: chain {chain['number']}"
        chain["in_bit"]  = port_bit(chain["scan_in"], "scan_in", where)
        chain["out_bit"] = port_bit(chain["scan_out"], "scan_out", where)
        if chain["clock"] not in CLOCKS:
            raise ViewError(f"{where}: clock {chain['clock']} is not a shift clock of the block")

    polarities = []
    for chain in chains:
        value = sum(flop["polarity"] << index for index, flop in enumerate(chain["flops"]))
        polarities.append(f"{width}'h{value:x}")

    lines = [f"// Scan chains of the view {arguments.view}",
             "package scan_view;",
             f"  localparam int SCAN_CHAINS = {len(chains)};",
             f"  localparam int SCAN_WIDTH  = {width};",
             "",
             f"  localparam int scan_length   [SCAN_CHAINS] = {sv_list(c['length'] for c in chains)};",
             f"  localparam int scan_in_bit   [SCAN_CHAINS] = {sv_list(c['in_bit'] for c in chains)};",
             f"  localparam int scan_out_bit  [SCAN_CHAINS] = {sv_list(c['out_bit'] for c in chains)};",
             f"  localparam bit scan_on_fe    [SCAN_CHAINS] = {sv_list(int(c['clock'] == 'clk_fe') for c in chains)};",
             f"  localparam bit scan_inverted [SCAN_CHAINS] = {sv_list(c['inverted'] for c in chains)};",
             f"  localparam logic [SCAN_WIDTH-1:0] scan_polarity [SCAN_CHAINS] = {sv_list(polarities)};",
             "endpackage",
             "",
             "module scan_view_flops;",
             "  import scan_view::*;",
             "",
             "  wire   [SCAN_WIDTH-1:0] state [SCAN_CHAINS];",
             "  string                  name  [SCAN_CHAINS][SCAN_WIDTH];",
             ""]
    for chain in chains:
        for index, flop in enumerate(chain["flops"]):
            lines.append(f"  assign state[{chain['number']}][{index}] = {hierarchical(flop['instance'])};")
    lines += ["", "  initial begin"]
    for chain in chains:
        for index, flop in enumerate(chain["flops"]):
            text = flop["instance"].replace("\\", "\\\\").replace('"', '\\"')
            lines.append(f"    name[{chain['number']}][{index}] = \"{text}\";")
    lines += ["  end", "endmodule"]

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{len(chains)} chains of {arguments.view} in {arguments.output}")
    return 0


# Copy of a view with two flops of one chain exchanged, positions kept
def command_swap(arguments):
    chains, lines = read_view(arguments.view)
    if not 0 <= arguments.chain < len(chains):
        raise ViewError(f"{arguments.view} has no chain {arguments.chain}")
    flops         = chains[arguments.chain]["flops"]
    first, second = arguments.positions
    if first == second or not (1 <= first <= len(flops) and 1 <= second <= len(flops)):
        raise ViewError(f"positions {first} and {second} are not two flops of chain {arguments.chain}")

    lines = list(lines)
    one   = flops[first - 1]
    other = flops[second - 1]
    for flop, into in ((one, other), (other, one)):
        position = lines[into["line"]].split()[0]
        lines[into["line"]] = f"{position:>5} {flop['instance']} {flop['pin']} {POLARITY[flop['polarity']]}"
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"chain {arguments.chain}: flops {first} {one['instance']} and {second} {other['instance']} swapped")
    return 0


def main():
    parser   = argparse.ArgumentParser(description="scan chains of a flat netlist and their view")
    commands = parser.add_subparsers(dest="command", required=True)

    view = commands.add_parser("view", help="write the scan chain view of a netlist")
    view.add_argument("netlist")
    view.add_argument("--models", nargs="+", required=True)
    view.add_argument("--output", required=True)

    cut = commands.add_parser("cut", help="copy of a netlist with one chain cut")
    cut.add_argument("netlist")
    cut.add_argument("--models", nargs="+", required=True)
    cut.add_argument("--chain", type=int, default=3)
    cut.add_argument("--output", required=True)

    clock_spare = commands.add_parser("clock-spare", help="copy of a netlist with one spare flop clocked")
    clock_spare.add_argument("netlist")
    clock_spare.add_argument("--models", nargs="+", required=True)
    clock_spare.add_argument("--output", required=True)

    bench = commands.add_parser("bench", help="testbench source of a view")
    bench.add_argument("view")
    bench.add_argument("--output", required=True)

    swap = commands.add_parser("swap", help="copy of a view with two flops swapped")
    swap.add_argument("view")
    swap.add_argument("--chain", type=int, required=True)
    swap.add_argument("--positions", type=int, nargs=2, required=True)
    swap.add_argument("--output", required=True)

    arguments = parser.parse_args()
    handlers  = {"view": command_view, "cut": command_cut, "clock-spare": command_clock_spare,
                 "bench": command_bench, "swap": command_swap}
    try:
        return handlers[arguments.command](arguments)
    except (NetlistError, ViewError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
