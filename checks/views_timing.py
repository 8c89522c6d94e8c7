#!/usr/bin/env python3
# ============================================================================
# views_timing.py : timing model against flat routed timing
# ============================================================================
import argparse
import re
import sys

import views_liberty

DESIGN = "acq_engine"

FIELDS = {"reference": 5, "path": 8, "clock": 3}


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
# One instance of the model with the design's own port names, so that the
# design's SDC applies to it unchanged.
def write_wrapper(liberty_path, output_path):
    cell = views_liberty.model_cell(views_liberty.read(liberty_path))
    directions = views_liberty.pin_directions(cell)
    ports = {}
    for name, direction in directions.items():
        match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", name)
        if not match:
            raise views_liberty.LibertyError(f"pin {name} is no plain or bus bit name")
        base, bit = match.group(1), match.group(2)
        if base not in ports:
            ports[base] = [direction, None if bit is None else [int(bit)]]
            continue
        known_direction, bits = ports[base]
        if known_direction != direction or bit is None or bits is None:
            raise views_liberty.LibertyError(f"bus {base} mixes directions or scalar and bit pins")
        bits.append(int(bit))
    lines = [f"module {DESIGN}_wrapper ({', '.join(ports)});"]
    for base, (direction, bits) in ports.items():
        if bits is not None:
            if sorted(bits) != list(range(min(bits), max(bits) + 1)):
                raise views_liberty.LibertyError(f"bus {base} has gaps")
            lines.append(f"  {direction} [{max(bits)}:{min(bits)}] {base};")
        else:
            lines.append(f"  {direction} {base};")
    connections = ",\n".join(f"    .{base}({base})" for base in ports)
    lines.append(f"  {DESIGN} u_block (\n{connections}\n  );")
    lines.append("endmodule")
    with open(output_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Slack reports
# ----------------------------------------------------------------------------
def read_report(path):
    references = {}
    paths = {}
    clocks = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if FIELDS.get(fields[0]) != len(fields):
                raise ReportError(f"{path} line {number} not understood: {line.rstrip()}")
            try:
                if fields[0] == "reference":
                    references[fields[1]] = (float(fields[2]), float(fields[3]))
                elif fields[0] == "clock":
                    clocks.add(fields[1])
                else:
                    _, port, direction, check, clock, start, finish, slack = fields
                    if check not in ("setup", "hold") or direction not in ("input", "output") \
                            or (slack == "none") != (finish == "-"):
                        raise ValueError
                    paths[(port, check)] = (direction, clock, start, finish, None if slack == "none" else float(slack))
            except ValueError:
                raise ReportError(f"{path} line {number} not understood: {line.rstrip()}")
    return references, paths, clocks


# The slack as if the port budgets counted from the clock edge. Setup from
# an input port is launched by the reference register's late arrival, and
# an output's setup is required against it; hold uses the early arrival.
def from_edge(slack, references, clock, check, start, finish):
    early, late = references.get(clock, (0.0, 0.0))
    if check == "setup":
        return slack + (late if start == "port" else 0.0) - (late if finish == "port" else 0.0)
    return slack - (early if start == "port" else 0.0) + (early if finish == "port" else 0.0)


def compare(mode, corner, flat_path, model_path, tolerance_ps, worst):
    flat_references, flat, flat_clocks = read_report(flat_path)
    model_references, model, model_clocks = read_report(model_path)
    faults = []
    rows = []
    bounds = []
    idle = []
    if flat_clocks != model_clocks:
        faults.append(f"clock ports {sorted(flat_clocks)} in the layout, {sorted(model_clocks)} in the model")
    for key in sorted(set(flat) ^ set(model)):
        side = "layout" if key in flat else "model"
        faults.append(f"{key[0]} {key[1]}: only the {side} has this port")
    for key in sorted(set(flat) & set(model)):
        port, check = key
        direction, clock, start, finish, flat_slack = flat[key]
        model_direction, model_clock, model_start, model_finish, model_slack = model[key]
        if flat_slack is None and model_slack is None:
            idle.append(f"{port} {check}")
            continue
        if (direction, clock, start, finish) != (model_direction, model_clock, model_start, model_finish):
            faults.append(f"{port} {check}: a {direction} path {start} to {finish} on {clock} in the layout, "
                          f"a {model_direction} path {model_start} to {model_finish} on {model_clock} in the model")
            continue
        if finish == "bound":
            bounds.append(f"{port} {check}")
            continue
        difference = (from_edge(model_slack, model_references, clock, check, start, finish)
                      - from_edge(flat_slack, flat_references, clock, check, start, finish))
        rows.append((abs(difference), port, check, flat_slack, flat_slack + difference, difference))
        if abs(difference) * 1000 > tolerance_ps:
            faults.append(f"{port} {check}: the model gives {flat_slack + difference:.3f} ns, the layout "
                          f"{flat_slack:.3f} ns, {difference * 1000:+.0f} ps apart")
    if not rows:
        faults.append("no port path was compared")

    label = f"{mode} {corner}"
    print(f"views-check timing {label}: {len(rows)} port paths compared within {tolerance_ps:g} ps")
    for clock, (early, late) in sorted(flat_references.items()):
        print(f"  {clock} budgets count from a register reached at {early:.3f} ns early, {late:.3f} ns late")
    print(f"  {'port':<16} {'check':<6} {'layout ns':>10} {'model ns':>10} {'difference ps':>14}")
    for _, port, check, flat_slack, model_slack, difference in sorted(rows, reverse=True)[:worst]:
        print(f"  {port:<16} {check:<6} {flat_slack:>10.3f} {model_slack:>10.3f} {difference * 1000:>14.1f}")
    if bounds:
        print(f"  not compared: {', '.join(bounds)}, held by a set_max_delay that leaves out the clock "
              f"latency, which the model's arcs contain")
    if idle:
        print(f"  no path in either: {', '.join(idle)}")
    for fault in faults:
        print(f"FAIL timing {label} {fault}")
    if faults:
        return 1
    _, port, check, _, _, difference = max(rows)
    print(f"PASS timing {label}: every port path within {tolerance_ps:g} ps of the layout, "
          f"the farthest {port} {check} at {difference * 1000:+.1f} ps")
    return 0


# ----------------------------------------------------------------------------
# Broken model
# ----------------------------------------------------------------------------
# Adds a delay to the late clock-to-output arc of one output pin, the group
# without an sdf_cond, in both its rise and fall tables.
def break_liberty(liberty_path, output_path, pin_name, add_ns):
    cell = views_liberty.model_cell(views_liberty.read(liberty_path))
    found = [pin for pin, _ in views_liberty.pin_groups(cell) if pin.arguments == [pin_name]]
    if len(found) != 1:
        raise views_liberty.LibertyError(f"pin {pin_name} not found once in {liberty_path}")
    arcs = [timing for timing in found[0].groups("timing")
            if timing.attribute("timing_type") == "rising_edge" and timing.attribute("sdf_cond") is None]
    if not arcs:
        raise views_liberty.LibertyError(f"pin {pin_name} has no late clock-to-output arc")
    spans = []
    for table in ("cell_rise", "cell_fall"):
        for group in arcs[0].groups(table):
            values = [item for item in group.items if isinstance(item, views_liberty.Attribute) and item.name == "values"]
            spans += [(item.line, item.last_line) for item in values]
    if not spans:
        raise views_liberty.LibertyError(f"pin {pin_name} has no delay table in its late arc")
    with open(liberty_path) as stream:
        lines = stream.readlines()

    def later(match):
        return f"{float(match.group()) + add_ns:.5f}"

    for first, last in spans:
        for index in range(first - 1, last):
            head, quote, rest = lines[index].partition('"')
            lines[index] = head + quote + re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", later, rest)
    with open(output_path, "w") as stream:
        stream.writelines(lines)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("liberty")
    wrapper.add_argument("output")
    check = commands.add_parser("compare")
    check.add_argument("--mode", required=True)
    check.add_argument("--corner", required=True)
    check.add_argument("--layout", required=True)
    check.add_argument("--model", required=True)
    check.add_argument("--tolerance-ps", type=float, required=True)
    check.add_argument("--worst", type=int, default=5)
    broken = commands.add_parser("break")
    broken.add_argument("liberty")
    broken.add_argument("output")
    broken.add_argument("--pin", required=True)
    broken.add_argument("--add-ns", type=float, required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "wrapper":
            write_wrapper(arguments.liberty, arguments.output)
        elif arguments.command == "break":
            break_liberty(arguments.liberty, arguments.output, arguments.pin, arguments.add_ns)
        else:
            return compare(arguments.mode, arguments.corner, arguments.layout, arguments.model, arguments.tolerance_ps, arguments.worst)
    except (OSError, ReportError, views_liberty.LibertyError) as error:
        print(f"FAIL views-check {arguments.command}: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
