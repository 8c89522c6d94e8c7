#!/usr/bin/env python3
# ============================================================================
# views_sdc.py : SDC views against the project's constraints
# ============================================================================
import argparse
import re
import sys


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------
def read_report(path):
    worst = {}
    ports = {}
    unconstrained = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "worst" and len(fields) == 3 and fields[1] in ("setup", "hold"):
                    worst[fields[1]] = float(fields[2])
                elif fields[0] == "unconstrained" and len(fields) == 2:
                    unconstrained = int(fields[1])
                elif fields[0] == "port" and len(fields) == 4 and fields[2] in ("setup", "hold"):
                    ports[(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
                else:
                    raise ValueError
            except ValueError:
                raise ReportError(f"{path} line {number} not understood: {line.rstrip()}")
    if set(worst) != {"setup", "hold"} or unconstrained is None or not ports:
        raise ReportError(f"{path} lacks the worst slack, the unconstrained count or the ports")
    return worst, unconstrained, ports


def compare(label, project_path, view_path, tolerance_ps):
    project_worst, project_unconstrained, project_ports = read_report(project_path)
    view_worst, view_unconstrained, view_ports = read_report(view_path)
    faults = []

    for check in ("setup", "hold"):
        difference = view_worst[check] - project_worst[check]
        if abs(difference) * 1000 > tolerance_ps:
            faults.append(f"worst {check}: {view_worst[check]:.4f} ns with the view, "
                          f"{project_worst[check]:.4f} ns with the project's SDC")
    if view_unconstrained != project_unconstrained:
        faults.append(f"{view_unconstrained} unconstrained endpoints with the view, "
                      f"{project_unconstrained} with the project's SDC")

    for key in sorted(set(project_ports) ^ set(view_ports)):
        side = "project's SDC" if key in project_ports else "view"
        faults.append(f"{key[0]} {key[1]}: timed only with the {side}")
    largest = 0.0
    compared = 0
    for key in sorted(set(project_ports) & set(view_ports)):
        project_slack, view_slack = project_ports[key], view_ports[key]
        if (project_slack is None) != (view_slack is None):
            faults.append(f"{key[0]} {key[1]}: a path with only one of the two")
            continue
        if project_slack is None:
            continue
        compared += 1
        difference = view_slack - project_slack
        largest = max(largest, abs(difference))
        if abs(difference) * 1000 > tolerance_ps:
            faults.append(f"{key[0]} {key[1]}: {view_slack:.4f} ns with the view, {project_slack:.4f} ns "
                          f"with the project's SDC, {difference * 1000:+.1f} ps apart")

    print(f"views-sdc {label}: worst setup {view_worst['setup']:.4f} ns, worst hold {view_worst['hold']:.4f} ns, "
          f"{view_unconstrained} unconstrained endpoints, {compared} port checks, "
          f"largest difference {largest * 1000:.2f} ps")
    for fault in faults:
        print(f"FAIL views-sdc {label} {fault}")
    if faults:
        return 1
    print(f"PASS views-sdc {label}: equal to the project's SDC within {tolerance_ps:g} ps")
    return 0


# ----------------------------------------------------------------------------
# Broken view
# ----------------------------------------------------------------------------
# Moves the late input delay of one port by the given time.
def move_budget(view_path, output_path, port, add_ns):
    pattern = re.compile(r"^(set_input_delay )(-?[\d.]+)( .*-max .*\[get_ports \{" + re.escape(port) + r"\}\])$")
    lines = open(view_path).read().split("\n")
    moved = 0
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines[index] = f"{match.group(1)}{float(match.group(2)) + add_ns:.6f}{match.group(3)}"
            moved += 1
    if moved != 1:
        raise ReportError(f"{view_path} has {moved} late input delays on {port}, not one")
    with open(output_path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--label", required=True)
    check.add_argument("--project", required=True)
    check.add_argument("--view", required=True)
    check.add_argument("--tolerance-ps", type=float, required=True)
    broken = commands.add_parser("move")
    broken.add_argument("view")
    broken.add_argument("output")
    broken.add_argument("--port", required=True)
    broken.add_argument("--add-ns", type=float, required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "compare":
            return compare(arguments.label, arguments.project, arguments.view, arguments.tolerance_ps)
        move_budget(arguments.view, arguments.output, arguments.port, arguments.add_ns)
    except (OSError, ReportError) as error:
        print(f"FAIL views-sdc {arguments.command}: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
