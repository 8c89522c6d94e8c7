#!/usr/bin/env python3
# ============================================================================
# scan_netlist.py : scan chains of a flat netlist, traced from the ports
# ============================================================================
import argparse
import re
import sys

CHAINS   = 8
FE_CHAIN = 7

SCAN_FLOP    = re.compile(r"sg13g2_sdfrbp(q)?_\d+$")
BUFFER       = re.compile(r"sg13g2_(buf_\d+|dlygate\w+|dlyb\w+)$")
INVERTER     = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE   = re.compile(r"sg13g2_(s)?lgcp_\d+$")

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
# flops of one chain, walked from scan_out back to scan_in
def trace_chain(netlist, chain):
    flops    = []
    faults   = []
    net      = f"scan_out[{chain}]"
    inverted = 0
    seen     = set()
    while True:
        found, inversions = netlist.source(net)
        inverted += inversions
        if found[0] == "port":
            if found[1] != f"scan_in[{chain}]":
                faults.append(f"reaches port {found[1]} instead of scan_in[{chain}]")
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
        if pin == "Q_N":
            inverted += 1
        elif pin != "Q":
            faults.append(f"flop {instance.name} drives the chain from pin {pin}")
            break
        flops.append(instance)
        net = netlist.single(instance, "SCD")

    flops.reverse()
    clock = "clk_fe" if chain == FE_CHAIN else "clk_acq"
    for flop in flops:
        root = netlist.clock_root(flop)
        if root != clock:
            faults.append(f"flop {flop.name} clocked by {root}, not {clock}")
        enable, inversions = netlist.source(netlist.single(flop, "SCE"))
        if enable != ("port", "scan_en") or inversions % 2:
            origin = enable[0].cell if isinstance(enable[0], Instance) else enable[1]
            faults.append(f"flop {flop.name} takes its scan enable from {origin}, not scan_en")
    return flops, inverted % 2, faults


def load(arguments):
    outputs = read_cell_outputs(arguments.models)
    netlist = Netlist(arguments.netlist)
    netlist.build_drivers(outputs)
    return netlist


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def command_trace(arguments):
    netlist  = load(arguments)
    plusargs = []
    failed   = False
    total    = 0
    for chain in range(CHAINS):
        flops, inverted, faults = trace_chain(netlist, chain)
        clock = "clk_fe" if chain == FE_CHAIN else "clk_acq"
        total += len(flops)
        print(f"chain {chain}  {clock:8} {len(flops):5} flops  {'inverting' if inverted else 'true'}")
        for fault in faults[:10]:
            print(f"  FAIL {fault}")
        if len(faults) > 10:
            print(f"  FAIL {len(faults) - 10} more faults")
        if faults or not flops:
            failed = True
        plusargs.append(f"+scan_length{chain}={len(flops)}")
        plusargs.append(f"+scan_invert{chain}={inverted}")

    # every scan flop must be on a chain
    flop_count = sum(1 for instance in netlist.instances if SCAN_FLOP.match(instance.cell))
    if flop_count != total:
        print(f"FAIL {flop_count} scan flops in the netlist, {total} on chains")
        failed = True

    with open(arguments.plusargs, "w") as output:
        output.write("\n".join(plusargs) + "\n")
    return 1 if failed else 0


def command_cut(arguments):
    netlist = load(arguments)
    flops, _, faults = trace_chain(netlist, arguments.chain)
    if faults or len(flops) < 3:
        raise NetlistError(f"chain {arguments.chain} is not whole before the cut")

    # the scan input of the middle flop is left open
    flop       = flops[len(flops) // 2]
    text       = netlist.text[flop.start:flop.end]
    cut, count = re.subn(r"\.SCD\s*\((?:[^()]*)\)", ".SCD()", text)
    if count != 1:
        raise NetlistError(f"scan input of {flop.name} not found")
    with open(arguments.output, "w") as output:
        output.write(netlist.text[:flop.start] + cut + netlist.text[flop.end:])
    print(f"chain {arguments.chain} cut at flop {len(flops) // 2} of {len(flops)}: {flop.name}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan chains of a flat netlist")
    parser.add_argument("command", choices=["trace", "cut"])
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--plusargs")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--output")
    arguments = parser.parse_args()

    try:
        if arguments.command == "trace":
            if not arguments.plusargs:
                parser.error("trace needs --plusargs")
            return command_trace(arguments)
        if not arguments.output:
            parser.error("cut needs --output")
        return command_cut(arguments)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
