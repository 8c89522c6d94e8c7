#!/usr/bin/env python3
# ============================================================================
# equiv_netlist.py : netlist copy for the equivalence check
# ============================================================================
import argparse
import re
import sys

STATEMENT = re.compile(r"[^;]*;")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)")
REGISTER = re.compile(r"^sg13g2_s?df")


def fail(message):
    print(f"equiv_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def statements(text):
    position = 0
    for match in STATEMENT.finditer(text):
        yield match.start(), match.end(), match.group(0)
        position = match.end()
    if text[position:].strip() != "endmodule":
        fail("the netlist does not end in one endmodule")


def remove_port_name(text, port):
    header = re.search(r"module\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"no port {port} in the module header")
    names.remove(port)
    return text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]


def remove_port(text, port):
    text = remove_port_name(text, port)

    # The port stays as a wire, so its assignments still read.
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text)
    if count != 1:
        fail(f"{count} output declarations of {port}, not one")
    return text


# The port becomes a wire held at the given value.
def tie_port(text, port, value):
    text = remove_port_name(text, port)
    declaration = re.compile(r"^(\s*)input\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire " + port + r";\n\1assign " + port + f" = 1'b{value};", text)
    if count != 1:
        fail(f"{count} one-bit input declarations of {port}, not one")
    return text


def break_and_gate(text, gate_from, gate_to):
    # Gates by output net, and the nets that reach a register data pin
    gates = []
    data_nets = set()
    for start, end, body in statements(text):
        match = INSTANCE.match(body)
        if not match:
            continue
        cell, name, pins = match.groups()
        connections = dict(PIN.findall(pins))
        if cell == gate_from:
            gates.append((name, start, end, connections))
        elif REGISTER.match(cell) and "D" in connections:
            data_nets.add(connections["D"].strip())

    # first gate by name that drives a register data pin alone
    candidates = sorted((name, start, end) for name, start, end, connections in gates
                        if connections.get("X", "").strip() in data_nets)
    if not candidates:
        fail(f"no {gate_from} drives a register data pin")
    name, start, end = candidates[0]
    body = text[start:end]
    changed = re.sub(r"^(\s*)" + re.escape(gate_from) + r"\b", r"\1" + gate_to, body, count=1)
    print(f"equiv_netlist: {name} changed from {gate_from} to {gate_to}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-port", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--and-to-or", action="store_true")
    options = parser.parse_args()

    try:
        with open(options.netlist) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {options.netlist}: {error.strerror}")
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail("the netlist must hold exactly one module")

    for port in options.remove_port:
        text = remove_port(text, port)
    for tie in options.tie_port:
        port, _, value = tie.partition("=")
        if value not in ("0", "1"):
            fail(f"--tie-port {tie} does not give a value of 0 or 1")
        text = tie_port(text, port, value)
    if options.and_to_or:
        text = break_and_gate(text, "sg13g2_and2_1", "sg13g2_or2_1")

    with open(options.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
