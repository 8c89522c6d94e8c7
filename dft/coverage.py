#!/usr/bin/env python3
# ============================================================================
# coverage.py : fault list and coverage report of the test set
# ============================================================================
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from scan_netlist import read_view, ViewError  # noqa: E402

CLASSES = ["DT", "RE", "TI", "MB", "UD", "BT", "SP"]
TITLES  = {"DT": "detected", "RE": "redundant", "TI": "tied", "MB": "blocked by a macro", "UD": "undetected",
           "BT": "memory BIST only", "SP": "spare cells"}
PERIOD_NS = 50
SPLIT_REASON = "chain test, start values split into cases"


class CoverageError(Exception):
    pass


# Spare cells stand outside both figures. The faults that only the memory
# BIST shows stay testable and count as not detected.
def coverage(counts):
    total = sum(counts.values()) - counts["SP"]
    testable = total - counts["RE"] - counts["TI"]
    test = 100.0 * counts["DT"] / testable if testable else 0.0
    fault = 100.0 * counts["DT"] / total if total else 0.0
    return test, fault


def main():
    parser = argparse.ArgumentParser(description="fault list and coverage of the stuck-at test set")
    parser.add_argument("--names", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--split", required=True,
                        help="written: the faults that the chain test shows only with the start values split into cases")
    parser.add_argument("--target", type=float, default=95.0)
    parser.add_argument("--pending", help="open items; a row keyed 'patterns' lets a coverage miss stand as open")
    arguments = parser.parse_args()

    try:
        names = [line.split() for line in open(arguments.names) if line.strip()]
        results = [line.split(None, 4) for line in open(arguments.results) if line.strip()]
        summary = dict(line.split(None, 1) for line in open(arguments.summary) if line.strip())
        macros = {int(line.split()[1]): line.split()[2] for line in open(arguments.summary) if line.startswith("macro ")}
        pattern_count = None
        capture_count = 0
        chain_count   = 0
        for line in open(arguments.patterns):
            if line.startswith("patterns "):
                pattern_count = int(line.split()[1])
            elif line.startswith("pattern ") and line.split()[2] != "chain":
                capture_count += 1
            elif line.startswith("pattern "):
                chain_count += 1
        chains, _ = read_view(arguments.view)
    except (OSError, ValueError, ViewError) as error:
        print(f"coverage: FAIL, {error}")
        return 1
    if len(names) != len(results) or not names:
        print(f"coverage: FAIL, {len(names)} fault names against {len(results)} results")
        return 1
    if pattern_count is None or pattern_count < 1:
        print("coverage: FAIL, no pattern count")
        return 1

    counts = {name: 0 for name in CLASSES}
    uncollapsed = {name: 0 for name in CLASSES}
    units, macro_loss, reasons = {}, {}, {}
    lines = []
    split = []
    for name_fields, result in zip(names, results):
        number, instance, pin, value, cell, members = name_fields[:6]
        unit_name = " ".join(name_fields[6:])
        if result[0] != number or result[1] not in CLASSES:
            print(f"coverage: FAIL, result line {' '.join(result)} not read")
            return 1
        klass, pattern, macro = result[1], int(result[2]), int(result[3])
        reason = result[4].strip() if len(result) > 4 else "-"
        if klass == "DT" and not 0 <= pattern < pattern_count:
            print(f"coverage: FAIL, fault {number} detected by pattern {pattern}, which does not exist")
            return 1
        counts[klass] += 1
        uncollapsed[klass] += int(members)
        unit = units.setdefault(unit_name, {name: 0 for name in CLASSES})
        unit[klass] += 1
        if klass in ("MB", "BT"):
            key = macros.get(macro, "no single macro")
            row = macro_loss.setdefault(key, {})
            row[(klass, reason)] = row.get((klass, reason), 0) + 1
        if klass in ("UD", "RE", "TI"):
            reasons[(klass, reason)] = reasons.get((klass, reason), 0) + 1
        if klass == "DT" and reason == SPLIT_REASON:
            split.append(f"{instance} {pin} {value}\n")
        lines.append(f"{klass} {pattern if klass == 'DT' else '-'} {instance} {pin} {value} {cell}\n")
    total = sum(counts.values())
    if total != len(names) or total != int(summary["faults_collapsed"]):
        print("coverage: FAIL, the class counts do not add up to the fault total")
        return 1

    with open(arguments.faults, "w") as out:
        out.write("# Stuck-at faults of acq_engine, collapsed by equivalence, one line each\n")
        out.write("# Written by dft/coverage.py from the pattern generator's results\n")
        out.write("# class pattern instance pin stuck-value cell\n")
        out.write("# DT detected (pattern that detects it), RE redundant, TI tied, MB blocked by a macro, UD undetected,\n")
        out.write("# BT shown by the memory BIST only, SP spare cell\n")
        out.writelines(lines)

    with open(arguments.split, "w") as out:
        out.write("# Detected faults that the chain test shows only with the start values split into cases\n")
        out.write("# Written by dft/coverage.py from the pattern generator's results\n")
        out.write("# instance pin stuck-value\n")
        out.writelines(split)

    test, fault = coverage(counts)
    shifts = max(len(chain["flops"]) for chain in chains)
    cycles = 2 + pattern_count * (shifts + 1) + (shifts + 1) + 2 * capture_count
    time_ms = cycles * PERIOD_NS * 1e-6
    report = []
    report.append("Stuck-at test coverage of acq_engine")
    report.append(f"netlist        {summary['netlist'].strip()}")
    report.append(f"netlist sha256 {summary['netlist_sha256'].strip()}")
    report.append("")
    report.append(f"faults, uncollapsed   {int(summary['faults_uncollapsed']):>8}")
    report.append(f"faults, collapsed     {total:>8}")
    report.append("")
    report.append(f"{'class':<22} {'collapsed':>10} {'uncollapsed':>12}")
    for name in CLASSES:
        report.append(f"{name + ' ' + TITLES[name]:<22} {counts[name]:>10} {uncollapsed[name]:>12}")
    report.append(f"{'total':<22} {total:>10} {sum(uncollapsed.values()):>12}")
    report.append("")
    testable = total - counts["SP"] - counts["RE"] - counts["TI"]
    report.append(f"test coverage         {test:8.2f} %   detected / (all - spare - redundant - tied)")
    report.append(f"fault coverage        {fault:8.2f} %   detected / (all - spare)")
    report.append(f"memory BIST only      {counts['BT']:>8}   faults, {100.0 * counts['BT'] / testable if testable else 0:.2f} % "
                  f"of the testable ones, counted as not detected")
    report.append(f"spare cells           {counts['SP']:>8}   faults, outside both coverages")
    report.append(f"split into cases      {len(split):>8}   detected faults that the chain test shows only with the start "
                  f"values split into cases")
    utest, ufault = coverage(uncollapsed)
    report.append(f"test coverage, uncollapsed  {utest:8.2f} %")
    report.append(f"fault coverage, uncollapsed {ufault:8.2f} %")
    report.append("")
    report.append(f"patterns              {pattern_count:>8}   ({chain_count} chain tests, {capture_count} capture patterns)")
    report.append(f"longest chain         {shifts:>8}")
    report.append(f"tester cycles         {cycles:>8}   at {PERIOD_NS} ns")
    report.append(f"test time             {time_ms:8.2f} ms at 20 MHz")
    report.append("")
    report.append("By unit (collapsed faults)")
    report.append(f"{'unit':<36} {'total':>7} {'DT':>7} {'RE':>5} {'TI':>6} {'MB':>6} {'UD':>6} {'BT':>6} {'SP':>6}"
                  f" {'test cov':>9}")
    for name in sorted(units):
        unit = units[name]
        unit_test, _ = coverage(unit)
        report.append(f"{name:<36} {sum(unit.values()):>7} {unit['DT']:>7} {unit['RE']:>5} {unit['TI']:>6} "
                      f"{unit['MB']:>6} {unit['UD']:>6} {unit['BT']:>6} {unit['SP']:>6} {unit_test:8.2f}%")
    report.append("")
    causes = sorted({reason for row in macro_loss.values() for reason in row}, key=lambda item: (item[0] == "BT", item[1]))
    report.append("Blocked by a macro or shown by the memory BIST only, by the nearest macro and cause (collapsed faults)")
    for number, (klass, cause) in enumerate(causes, 1):
        report.append(f"  ({number}) {klass} {cause}")
    report.append(f"{'macro':<46}" + "".join(f"{'(' + str(number) + ')':>7}" for number in range(1, len(causes) + 1))
                  + f"{'total':>8}")
    for name, row in sorted(macro_loss.items(), key=lambda item: (-sum(item[1].values()), item[0])):
        report.append(f"{name:<46}" + "".join(f"{row.get(cause, 0):>7}" for cause in causes) + f"{sum(row.values()):>8}")
    report.append(f"{'total':<46}" + "".join(f"{sum(row.get(cause, 0) for row in macro_loss.values()):>7}"
                                             for cause in causes) + f"{counts['MB'] + counts['BT']:>8}")
    report.append("")
    report.append("Redundant, tied and undetected, by cause (collapsed faults)")
    for (klass, reason), count in sorted(reasons.items(), key=lambda item: (item[0][0], -item[1])):
        report.append(f"{klass}  {reason:<52} {count:>7}")
    report.append("")
    # A miss listed under the key 'patterns' is open, not failed, and a row
    # under which nothing misses must go.
    listed = False
    if arguments.pending:
        with open(arguments.pending) as pending:
            listed = any(line.split()[:1] == ["patterns"] for line in pending)
    if test >= arguments.target:
        verdict = "FAIL" if listed else "PASS"
    else:
        verdict = "OPEN" if listed else "FAIL"
    report.append(f"patterns: {verdict}, test coverage {test:.2f}% (target {arguments.target:.0f}%), fault coverage "
                  f"{fault:.2f}%, {pattern_count} patterns, {time_ms:.2f} ms at 20 MHz")
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print(report[-1])
    if verdict == "FAIL" and listed:
        print(f"patterns: the target is met, so the row 'patterns' of {arguments.pending} must be removed")
    if verdict == "OPEN":
        print(f"patterns: the miss stands open under the row 'patterns' of {arguments.pending}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
