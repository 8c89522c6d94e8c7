#!/usr/bin/env python3
# ============================================================================
# bist_bypass_faults.py : netlist copies for the bypass fault runs
# ============================================================================
import argparse
import re
import sys

from scan_netlist import BUFFER, INVERTER, Instance, NetlistError, Netlist, read_cell_outputs

BYPASS_MUX  = re.compile(r"test_point_(\w+?)_([ab])_bypass_(\d+)$")
SELECT_CELL = re.compile(r"sg13g2_nor2b_\d+$")
MUX_CELL    = re.compile(r"sg13g2_mux2_\d+$")
MACRO_CELL  = re.compile(r"RM_IHPSG13_")
SELECTS     = 16


class FaultError(Exception):
    pass


def load(arguments):
    netlist = Netlist(arguments.netlist)
    netlist.build_drivers(read_cell_outputs(arguments.models))
    return netlist


def pin_net(instance, pin):
    bits = instance.pins.get(pin, [])
    if len(bits) != 1:
        raise FaultError(f"pin {pin} of {instance.name} is not connected to one net")
    return bits[0]


# Text of the netlist with the given pins of instances rewritten, each as
# (instance, pin, new connection)
def rewrite_pins(netlist, changes):
    edits = []
    for instance, pin, connection in changes:
        text    = netlist.text[instance.start:instance.end]
        matches = list(re.finditer(rf"\.{pin}\s*\(([^()]*)\)", text))
        if len(matches) != 1:
            raise FaultError(f"pin {pin} of {instance.name} found {len(matches)} times")
        edits.append((instance.start + matches[0].start(1), instance.start + matches[0].end(1), connection))
    text = netlist.text
    for start, end, connection in sorted(edits, reverse=True):
        text = text[:start] + connection + text[end:]
    return text


# ----------------------------------------------------------------------------
# Fault list
# ----------------------------------------------------------------------------
# one fault a line: number, mux instance, pin, stuck value, fail map
def read_faults(path):
    faults = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if len(fields) != 5 or not fields[0].isdigit() or fields[2] not in ("A0", "A1") \
                    or fields[3] not in ("0", "1") or not re.fullmatch(r"[0-9a-fA-F]{4}", fields[4]):
                raise FaultError(f"{where}: fault line not read: {line.strip()}")
            fault = {"number": int(fields[0]), "mux": fields[1], "pin": fields[2], "value": fields[3],
                     "map": int(fields[4], 16), "where": where}
            if fault["number"] != len(faults) + 1:
                raise FaultError(f"{where}: fault {fault['number']} where {len(faults) + 1} was due")
            if bin(fault["map"]).count("1") != 1:
                raise FaultError(f"{where}: fail map {fields[4]} does not name exactly one macro")
            faults.append(fault)
    if not faults:
        raise FaultError(f"{path}: no faults")
    maps = [fault["map"] for fault in faults]
    if len(set(maps)) != len(maps):
        raise FaultError(f"{path}: two faults expect the same fail map bit")
    return faults


# The macro-side input must be driven by the macro's read data bit that the
# mux name gives, through buffers or pairs of inverters at most, which the
# repair puts on long nets.
def check_macro_side(netlist, mux, port, bit):
    net        = netlist.resolve(pin_net(mux, "A0"))
    inversions = 0
    while True:
        found = netlist.driver(net)
        if isinstance(found[0], Instance) and (BUFFER.match(found[0].cell) or INVERTER.match(found[0].cell)):
            inversions += bool(INVERTER.match(found[0].cell))
            net = netlist.resolve(pin_net(found[0], "A"))
            continue
        break
    macro, pin = found
    if not isinstance(macro, Instance) or not MACRO_CELL.match(macro.cell) or pin != f"{port.upper()}_DOUT" \
            or inversions % 2:
        raise FaultError(f"A0 of {mux.name} is not driven by a macro's {port.upper()}_DOUT")
    bits = [netlist.resolve(each) for each in macro.pins[pin]]
    if bits.count(net) != 1 or len(bits) - 1 - bits.index(net) != bit:
        raise FaultError(f"A0 of {mux.name} is not bit {bit} of {macro.name} {pin}")
    return macro


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
# Each fault cuts its pin off the net and feeds it from an assignment that
# holds the stuck value while bist_bypass_fault.select names the fault, so
# that the macro and any other reader of the net keep the good value.
def command_inject(arguments):
    faults  = read_faults(arguments.faults)
    netlist = load(arguments)
    by_name = {instance.name.lstrip("\\"): instance for instance in netlist.instances}

    changes = []
    added   = [" // injected bypass faults"]
    runs    = []
    for fault in faults:
        mux = by_name.get(fault["mux"])
        if mux is None:
            raise FaultError(f"{fault['where']}: no instance {fault['mux']} in {netlist.path}")
        name = BYPASS_MUX.match(fault["mux"])
        if not MUX_CELL.match(mux.cell) or not name:
            raise FaultError(f"{fault['where']}: {fault['mux']} is a {mux.cell}, not a bypass mux")
        role, port, bit = name.group(1), name.group(2), int(name.group(3))
        macro = check_macro_side(netlist, mux, port, bit)

        net  = pin_net(mux, fault["pin"])
        wire = f"bypass_fault_{fault['number']}_pin"
        added.append(f" wire {wire};")
        # an escaped name ends at a space, so one is kept before the ';'
        added.append(f" assign {wire} = (bist_bypass_fault.select == {fault['number']}) ? "
                     f"1'b{fault['value']} : {net} ;")
        changes.append((mux, fault["pin"], wire))
        runs.append(f"{fault['number']} {fault['map']:04x} {role} {fault['mux']} {fault['pin']} {fault['value']}")
        macro_name = macro.name.lstrip("\\")
        print(f"fault {fault['number']:2}: {fault['mux']} {fault['pin']} stuck at {fault['value']}, "
              f"{macro_name}, fail map {fault['map']:04x}")

    text  = rewrite_pins(netlist, changes)
    first = netlist.instances[0].start
    text  = text[:first] + "\n".join(added) + "\n\n " + text[first:]
    with open(arguments.output, "w") as output:
        output.write(text)
    with open(arguments.runs, "w") as output:
        output.write("\n".join(runs) + "\n")
    print(f"{len(faults)} faults in {arguments.output}")
    return 0


# The run flag input of every bypass select is tied low, so the select
# follows test_bypass alone and a BIST run reads the bypass. The selects are
# found as the sources of the bypass muxes' select pins.
def command_unflag(arguments):
    netlist = load(arguments)
    selects = {}
    for instance in netlist.instances:
        if MUX_CELL.match(instance.cell) and BYPASS_MUX.match(instance.name.lstrip("\\")):
            found, inversions = netlist.source(pin_net(instance, "S"))
            if not isinstance(found[0], Instance) or not SELECT_CELL.match(found[0].cell) or inversions % 2:
                raise FaultError(f"the select of {instance.name} does not come from a NOR2B gate")
            selects[found[0].name] = found[0]
    if len(selects) != SELECTS:
        raise FaultError(f"{len(selects)} bypass selects in {netlist.path}, not {SELECTS}")
    flags = {netlist.source(pin_net(select, "A"))[0] for select in selects.values()}
    if len(flags) != 1:
        raise FaultError(f"the bypass selects read {len(flags)} different run flags")
    text = rewrite_pins(netlist, [(select, "A", "1'b0") for select in selects.values()])
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"run flag of {len(selects)} bypass selects tied low in {arguments.output}")
    return 0


def main():
    parser   = argparse.ArgumentParser(description="netlist copies for the bypass fault runs")
    commands = parser.add_subparsers(dest="command", required=True)

    inject = commands.add_parser("inject", help="copy with selectable stuck-at faults on bypass mux inputs")
    inject.add_argument("netlist")
    inject.add_argument("--faults", required=True)
    inject.add_argument("--models", nargs="+", required=True)
    inject.add_argument("--output", required=True)
    inject.add_argument("--runs", required=True)

    unflag = commands.add_parser("unflag", help="copy with the run flag taken off every bypass select")
    unflag.add_argument("netlist")
    unflag.add_argument("--models", nargs="+", required=True)
    unflag.add_argument("--output", required=True)

    arguments = parser.parse_args()
    handlers  = {"inject": command_inject, "unflag": command_unflag}
    try:
        return handlers[arguments.command](arguments)
    except (FaultError, NetlistError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
