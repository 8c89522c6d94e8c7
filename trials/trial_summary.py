#!/usr/bin/env python3
# ============================================================================
# trial_summary.py : one table of the grid trials
# ============================================================================
import argparse
import os
import re
import sys


def fail(message):
    print(f"FAIL grid-trial: {message}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def solve_row(text):
    # worst piece, its split, drops and the busiest tap of each rail
    row = {}
    explained = re.search(r"^Pieces above .*\n.*\n(.*)$", text, re.M)
    ten = re.search(r"^Ten worst pieces\n.*\n(.*)$", text, re.M)
    if not ten:
        fail("a report has no worst pieces")
    words = ten.group(1).split()
    row["worst"] = f"{words[0]} {words[1]} {float(words[5]):.3f} at {' '.join(words[8:10])}"
    row["split"] = "below the explained ratio"
    if explained and explained.group(1).strip():
        words = explained.group(1).split()
        row["split"] = f"{words[7]} own, {words[8]} lateral mA ({words[9]})"
    row["over"] = sum(1 for line in text.splitlines() if line.startswith("FAIL grid-current") and "times its limit" in line)
    more = re.search(r"^FAIL grid-current \S+: (\d+) more pieces over", text, re.M)
    if more:
        row["over"] += int(more.group(1))
    for rail in ("VDD", "VSS"):
        drop = re.search(rf"^{rail} worst drop ([\d.]+) mV", text, re.M)
        taps = re.search(rf"^{rail} taps \(mA\): (.*)$", text, re.M)
        if not drop or not taps:
            fail(f"a report has no drop or taps of {rail}")
        currents = [float(value) for value in re.findall(r": ([\d.]+)", taps.group(1))]
        row[f"{rail} drop"] = float(drop.group(1))
        row[f"{rail} tap"] = max(currents)
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--candidates", nargs="+", required=True)
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--loads", nargs="+", required=True)
    arguments = parser.parse_args()

    print("Solves: worst piece (rail, layer, ratio, place), its own and lateral current, pieces over their limits, "
          "worst drop and busiest tap of each rail")
    print(f"{'candidate':14} {'layout':8} {'load':9} {'worst piece':42} {'split':36} {'over':>4} "
          f"{'VDD mV':>7} {'VSS mV':>7} {'VDD tap':>8} {'VSS tap':>8}")
    for candidate in arguments.candidates:
        for stage in arguments.stages:
            for load in arguments.loads:
                path = os.path.join(arguments.folder, "solve", candidate, f"{stage}_{load}.rpt")
                row = solve_row(read(path))
                print(f"{candidate:14} {stage:8} {load:9} {row['worst']:42} {row['split']:36} {row['over']:4d} "
                      f"{row['VDD drop']:7.2f} {row['VSS drop']:7.2f} {row['VDD tap']:8.2f} {row['VSS tap']:8.2f}")

    print()
    print("Global route: added Metal5, overflow of the first routes and left at the end, the global route stage, "
          "and Metal5 use near the central taps against the unchanged grid")
    print(f"{'candidate':14} {'Metal5 um':>9} {'track um':>9} {'first':>6} {'left':>5} {'stage 7':8} {'setup ns':>8} "
          f"{'Metal5 use % at 1350, 2250, 3150':34} {'full gcells':12}")
    for candidate in arguments.candidates:
        folder = os.path.join(arguments.folder, "route", candidate)
        added = re.search(r"band_um (\d+) .* band_track_um (\d+)", read(os.path.join(folder, "3_grid_trial.rpt")))
        congestion = read(os.path.join(folder, "congestion.txt"))
        first = re.search(r"Overflow of the first routes: (\d+) tracks", congestion)
        # the router writes its congestion report only where overflow is left
        report = os.path.join(folder, "trial_congestion.rpt")
        left = "yes" if os.path.exists(report) and os.path.getsize(report) > 0 else "none"
        stage = re.search(r"global route stage exit (\d+)", congestion)
        setup = re.search(r"^slow\s+(-?[\d.]+)", congestion, re.M)
        uses = re.findall(r"^\s*\d+\s+\d+\s+Metal5\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+(\d+)\s+(\d+)", congestion, re.M)
        if not (added and first and stage and len(uses) == 3):
            fail(f"the route results of {candidate} are incomplete")
        use_text = ", ".join(f"{float(now):.1f} ({float(base):.1f})" for now, base, _, _ in uses)
        full_text = ", ".join(f"{full}" for _, _, full, _ in uses)
        print(f"{candidate:14} {int(added.group(1)):9d} {int(added.group(2)):9d} {int(first.group(1)):6d} {left:>5} "
              f"{'passed' if stage.group(1) == '0' else 'stopped':8} {setup.group(1) if setup else 'n/a':>8} "
              f"{use_text:34} {full_text:12}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
