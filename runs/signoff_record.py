#!/usr/bin/env python3
# ============================================================================
# signoff_record.py : excerpts of a sign-off run for its run record
# ============================================================================
# Prints, from the folders that 'signoff run' wrote, the blocks that a run
# record quotes:
#   verdict  FOLDER...          the verdict of each configuration
#   figures  BEFORE AFTER       a table of figures of two configurations
#   path     REPORT [--group G] the worst path of a timing report, condensed
# Every figure named below must be in the report; a missing one stops the
# script with an error rather than printing a blank.
import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"signoff_record: {message}")


def report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    return json.loads(path.read_text())


def figure(data, name):
    figures = data.get("figures", {})
    if name not in figures:
        fail(f"figure {name} is not in the report of {data.get('name')}")
    return figures[name]


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def verdict(folders):
    for folder in folders:
        data = report(folder)
        checks = data.get("checks")
        if not checks:
            fail(f"{folder}: the report lists no checks")
        states = {}
        for name, check in checks.items():
            states.setdefault(str(check.get("status")), []).append(name)
        parts = [f"{state}: {len(names)}" for state, names in sorted(states.items())]
        print(f"{data['name']}: verdict {data['verdict']}, release {data['release']}, "
              f"not run {data.get('not_run') or 'none'}; " + ", ".join(parts))
        for state, names in sorted(states.items()):
            if state not in ("pass", "n/a"):
                print(f"  {state}: {' '.join(names)}")


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
ROWS = [
    ("Setup slack, slow corner", "setup_slack_func_slow_1p08V_125C_ns", "{:.3f} ns"),
    ("Setup slack, shift mode, slow", "setup_slack_shift_slow_1p08V_125C_ns", "{:.3f} ns"),
    ("Hold slack, fast corner", "hold_slack_func_fast_1p32V_m40C_ns", "{:.3f} ns"),
    ("Hold slack, shift mode, fast", "hold_slack_shift_fast_1p32V_m40C_ns", "{:.3f} ns"),
    ("Hold slack, slow corner", "hold_slack_func_slow_1p08V_125C_ns", "{:.3f} ns"),
    ("Virus power", "power_mw", "{:.1f} mW"),
    ("Clock power", "clock_power_mw", "{:.1f} mW"),
    ("Worst static drop", "ir_drop_mv", "{:.2f} mV"),
    ("Worst static drop, share", "ir_drop_pct", "{:.2f}%"),
    ("Cycles a bin", "bench_bin_cycles", "{:,.0f}"),
    ("Synthesized cells", "synth_cells", "{:,}"),
    ("Placed cells", "placed_cells", "{:,}"),
    ("Utilization", "utilisation_pct", "{:.1f}%"),
    ("Wire length", "wire_length_um", "{:,.0f} um"),
    ("Router violations", "router_violations", "{}"),
    ("DRC violations (decks)", "drc_violations", "{}"),
]


def figures(before, after):
    first, second = report(before), report(after)
    rows = [("Figure", first["name"], second["name"])]
    for label, name, form in ROWS:
        rows.append((label, form.format(figure(first, name)), form.format(figure(second, name))))
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


# ----------------------------------------------------------------------------
# Worst path
# ----------------------------------------------------------------------------
KEEP = re.compile(r"(^Startpoint|^Endpoint|^Path Group|^Path Type|/CLK |/[A-Z_]*CLK |"
                  r"data arrival time|data required time|clock uncertainty|"
                  r"clock reconvergence pessimism|external delay|max_delay|library (setup|hold|recovery|removal) time|"
                  r"slack \()")


def path(name, group=None):
    file = Path(name)
    if not file.is_file():
        fail(f"{file} is missing")
    blocks = re.split(r"\n(?=Startpoint: )", file.read_text())
    worst = None
    for block in blocks:
        if not block.lstrip().startswith("Startpoint"):
            continue
        if group and not re.search(rf"^Path Group: {re.escape(group)}$", block, re.M):
            continue
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            fail(f"{file}: a path without a slack line")
        slack = float(match.group(1))
        if worst is None or slack < worst[0]:
            worst = (slack, block)
    if worst is None:
        fail(f"{file}: no path found" + (f" in group {group}" if group else ""))
    seen_summary = False
    for line in worst[1].splitlines():
        if not KEEP.search(line):
            continue
        # the arrival and required lines repeat in the summary; keep them once
        if "data required time" in line or "data arrival time" in line:
            if line.strip().startswith("-") or seen_summary and "required" in line:
                continue
        if "data required time" in line:
            seen_summary = True
        print("   " + line.rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("verdict")
    command.add_argument("folders", nargs="+")
    command = commands.add_parser("figures")
    command.add_argument("before")
    command.add_argument("after")
    command = commands.add_parser("path")
    command.add_argument("report")
    command.add_argument("--group", help="only paths of this path group")
    arguments = parser.parse_args()
    if arguments.command == "verdict":
        verdict(arguments.folders)
    elif arguments.command == "figures":
        figures(arguments.before, arguments.after)
    else:
        path(arguments.report, arguments.group)


if __name__ == "__main__":
    main()
