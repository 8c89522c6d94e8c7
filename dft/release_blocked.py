#!/usr/bin/env python3
# ============================================================================
# release_blocked.py : faults blocked by a macro without test points
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from scan_netlist import Netlist, NetlistError, read_cell_outputs  # noqa: E402

BYPASS_MUX    = re.compile(r"test_point_\w+_[ab]_bypass_\d+")
TEST_POINT    = re.compile(r"test_point_\w+")
BYPASS_PORT   = "test_bypass"


class StripError(Exception):
    pass


def token(name):
    """Net name as it must be written in the netlist text."""
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else "\\" + name.lstrip("\\") + " "


# ----------------------------------------------------------------------------
# Netlist without test points
# ----------------------------------------------------------------------------
# The bypass muxes are taken out and each macro output drives its read net
# again. The observation flops leave their chains, which are closed over
# them, and every cell that fed only removed cells goes too (selects, XOR
# trees, their buffers and the test_bypass input buffer).
def strip(arguments):
    netlist = Netlist(arguments.netlist)
    outputs = read_cell_outputs(arguments.models)
    netlist.build_drivers(outputs)
    by_name = {instance.name.lstrip("\\"): instance for instance in netlist.instances}

    loads   = {}
    for instance in netlist.instances:
        for pin, bits in instance.pins.items():
            if pin in outputs.get(instance.cell, ()):
                continue
            for bit in bits:
                if not bit.startswith("1'b"):
                    loads.setdefault(netlist.resolve(bit), set()).add(instance.name)

    removed = {instance.name for instance in netlist.instances if TEST_POINT.fullmatch(instance.name.lstrip("\\"))}
    if not removed:
        raise StripError(f"{arguments.netlist} holds no test points")
    renames = {}
    for name in sorted(removed):
        instance = by_name[name.lstrip("\\")]
        if BYPASS_MUX.fullmatch(name):
            array, read = netlist.resolve(instance.pins["A0"][0]), netlist.resolve(instance.pins["X"][0])
            renames[array] = read
            loads[array] = loads.get(array, set()) | loads.get(read, set())
        elif instance.cell.startswith("sg13g2_sdf"):
            output, chain = netlist.resolve(instance.pins["Q"][0]), netlist.resolve(instance.pins["SCD"][0])
            renames[output] = chain
            loads[chain] = loads.get(chain, set()) | loads.get(output, set())

    # Cells whose every load is gone go too, macros and flops aside. The
    # driver of a mux's array input takes over the mux's readers, and a chain
    # cell before an observation flop those of the cell after it.
    ports = set(netlist.ports)
    changed = True
    while changed:
        changed = False
        for instance in netlist.instances:
            if instance.name in removed or instance.cell not in outputs or len(outputs[instance.cell]) != 1 \
                    or instance.cell.startswith("sg13g2_sdf") or instance.cell.startswith("RM_"):
                continue
            nets = [netlist.resolve(bit) for pin, bits in instance.pins.items()
                    if pin in outputs.get(instance.cell, ()) for bit in bits]
            readers = set().union(*(loads.get(net, set()) for net in nets)) if nets else set()
            if readers and readers <= removed and not any(net.split("[")[0] in ports for net in nets):
                removed.add(instance.name)
                changed = True

    # an observation flop may follow another, so renames are followed to the end
    def final(net):
        seen = set()
        while net in renames and net not in seen:
            seen.add(net)
            net = renames[net]
        return net

    text = netlist.text
    for instance in sorted((by_name[name.lstrip("\\")] for name in removed), key=lambda item: -item.start):
        text = text[:instance.start] + text[instance.end:]
    text = re.sub(r"\n\s*(input|wire)\s+(\w+)\s*;", lambda match: "" if match.group(2) in renames
                  or match.group(2) == BYPASS_PORT else match.group(), text)
    text = re.sub(rf",\s*\n\s*{BYPASS_PORT}\s*(?=[,)])", "", text, count=1)
    text = re.sub(r"(?<![\w\\.$\[])[A-Za-z_]\w*(?![\w\[])", lambda match: token(final(match.group()))
                  if match.group() in renames else match.group(), text)
    left = re.search(rf"\b{BYPASS_PORT}\b|^\s*\w+\s+test_point_\w+\s*\(", text, re.MULTILINE)
    if left:
        raise StripError(f"'{left.group().strip()}' is left in the stripped netlist")
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"strip: {len(removed)} cells removed, {len(renames)} nets reconnected, {arguments.output}")


# ----------------------------------------------------------------------------
# List of blocked faults
# ----------------------------------------------------------------------------
def blocked_list(arguments):
    names   = [line.split() for line in open(arguments.names) if line.strip()]
    results = [line.split(None, 4) for line in open(arguments.results) if line.strip()]
    if len(names) != len(results) or not names:
        raise StripError(f"{len(names)} fault names against {len(results)} results")
    rows = []
    for name, result in zip(names, results):
        if name[0] != result[0]:
            raise StripError(f"fault {name[0]} against result {result[0]}")
        if result[1] == "MB":
            rows.append(f"{name[1]} {name[2]} {name[3]}\n")
    with open(arguments.output, "w") as output:
        output.write("# Faults blocked by a macro in release 1.3, collapsed, one line each: instance pin stuck-value\n")
        output.write("# Generated by dft/release_blocked.py (make patterns-release-blocked), do not edit\n")
        output.write(f"# Netlist: {arguments.source}\n")
        output.writelines(rows)
    print(f"release blocked: {len(rows)} faults blocked by a macro, {arguments.output}")


def main():
    parser   = argparse.ArgumentParser(description="faults blocked by a macro without test points")
    commands = parser.add_subparsers(dest="command", required=True)
    stripper = commands.add_parser("strip", help="a copy of the netlist without test points")
    stripper.add_argument("netlist")
    stripper.add_argument("--models", nargs="+", required=True)
    stripper.add_argument("--output", required=True)
    lister = commands.add_parser("list", help="the faults classed as blocked by a macro")
    lister.add_argument("--names", required=True)
    lister.add_argument("--results", required=True)
    lister.add_argument("--source", required=True)
    lister.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        {"strip": strip, "list": blocked_list}[arguments.command](arguments)
    except (StripError, NetlistError, OSError, KeyError) as error:
        print(f"release blocked: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
