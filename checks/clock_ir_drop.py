#!/usr/bin/env python3
# ============================================================================
# clock_ir_drop.py : worst static drop at the clock cells
# ============================================================================
import argparse
import csv
import sys

# The specification's limit holds at 1.25 times the virus power, and the
# drop is linear in the load.
SUPPLY_VOLTS = 1.2
SPECIFIED_PERCENT = 1.5
LOAD_FACTOR = 1.25
LIMIT_PERCENT = SPECIFIED_PERCENT / LOAD_FACTOR

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# A voltage file may sit a rounding step beyond its rail. The best pin of a
# rail lies near a tap, so one further off than this is not from a 1.2 V run.
TOLERANCE_VOLTS = 1e-6
NEAREST_TAP_VOLTS = 0.05


def cannot_run(message):
    print(f"FAIL clock-ir: {message}")
    sys.exit(2)


def plain_name(name):
    return name.replace("\\", "")


def read_cells(path):
    cells = {}
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 4 or words[2] not in ("buffer", "inverter", "gate"):
                    cannot_run(f"{path} line {number} is not 'instance master role clock'")
                cells[plain_name(words[0])] = words
    except OSError as error:
        cannot_run(f"cannot read {path}: {error.strerror}")
    if not cells:
        cannot_run(f"{path} lists no clock cell")
    return cells


def worst_drops(path, rail, cells):
    # worst drop of each clock cell, in volts, with its row
    worst = {}
    best = None
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            if next(reader, None) != HEADER:
                cannot_run(f"{path} does not start with the header {','.join(HEADER)}")
            for number, row in enumerate(reader, 2):
                if len(row) != len(HEADER):
                    cannot_run(f"{path} line {number} has {len(row)} fields, not {len(HEADER)}")
                try:
                    volts = float(row[5])
                    float(row[3])
                    float(row[4])
                except ValueError:
                    cannot_run(f"{path} line {number} holds a field that is not a number")
                if rail == "VDD" and volts > SUPPLY_VOLTS + TOLERANCE_VOLTS:
                    cannot_run(f"{path} line {number} is above {SUPPLY_VOLTS} V, so it is not a {SUPPLY_VOLTS} V analysis")
                if rail == "VSS" and volts < -TOLERANCE_VOLTS:
                    cannot_run(f"{path} line {number} is below 0 V")
                drop = SUPPLY_VOLTS - volts if rail == "VDD" else volts
                best = drop if best is None else min(best, drop)
                name = plain_name(row[0])
                if name not in cells:
                    continue
                if name not in worst or drop > worst[name][0]:
                    worst[name] = (drop, row)
    except OSError as error:
        cannot_run(f"cannot read {path}: {error.strerror}")

    if best is None:
        cannot_run(f"{path} holds no voltage")
    if best > NEAREST_TAP_VOLTS:
        cannot_run(f"{path} is at least {1e3 * best:.0f} mV off its rail everywhere, so it is not a {SUPPLY_VOLTS} V run")
    missing = sorted(set(cells) - set(worst))
    if missing:
        cannot_run(f"{path} has no voltage for {len(missing)} clock cells, first {missing[0]}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("vdd")
    parser.add_argument("vss")
    options = parser.parse_args()

    cells = read_cells(options.cells)
    roles = {}
    for words in cells.values():
        roles[words[2]] = roles.get(words[2], 0) + 1
    print(f"clock cells: {len(cells)} ("
          + ", ".join(f"{role} {count}" for role, count in sorted(roles.items())) + ")")
    print(f"limit: {LIMIT_PERCENT:.2f}% ({10 * SUPPLY_VOLTS * LIMIT_PERCENT:.1f} mV) at the virus power, "
          f"the specification's {SPECIFIED_PERCENT}% at {LOAD_FACTOR} times that power")
    print()
    print(f"{'rail':<5} {'drop (mV)':>10} {'drop (%)':>9} {'x1.25 (mV)':>11}  {'x (um)':>9} {'y (um)':>8}  worst clock cell")

    over = []
    for rail, path in (("VDD", options.vdd), ("VSS", options.vss)):
        worst = worst_drops(path, rail, cells)
        name, (drop, row) = max(worst.items(), key=lambda item: item[1][0])
        percent = 100 * drop / SUPPLY_VOLTS
        print(f"{rail:<5} {1e3 * drop:10.2f} {percent:9.3f} {1e3 * drop * LOAD_FACTOR:11.2f}  "
              f"{float(row[3]):9.2f} {float(row[4]):8.2f}  {name} ({cells[name][1]})")
        for cell, (cell_drop, _) in worst.items():
            if 100 * cell_drop / SUPPLY_VOLTS > LIMIT_PERCENT:
                over.append((cell_drop, rail, cell))

    print()
    if over:
        for drop, rail, cell in sorted(over, reverse=True)[:10]:
            print(f"FAIL clock-ir: {cell} ({cells[cell][1]}) drops {1e3 * drop:.2f} mV "
                  f"({100 * drop / SUPPLY_VOLTS:.3f}%) on {rail}")
        if len(over) > 10:
            print(f"FAIL clock-ir: and {len(over) - 10} more")
        sys.exit(1)
    print(f"PASS clock-ir: every clock cell within {LIMIT_PERCENT:.2f}% on both rails")


if __name__ == "__main__":
    main()
