#!/usr/bin/env python3
# ============================================================================
# fault_view.py : faulty copies of a scan chain view
# ============================================================================
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="a scan chain view with one flop dropped or two exchanged")
    parser.add_argument("action", choices=["drop", "swap"])
    parser.add_argument("view")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.view).read().split("\n")
    chain = None
    start = None
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["chain", str(arguments.chain)]:
            chain, start = fields, number
            break
    if chain is None:
        print(f"fault_view: FAIL, chain {arguments.chain} not in {arguments.view}")
        return 1
    target = start + arguments.position
    fields = lines[target].split()
    if len(fields) != 4 or fields[0] != str(arguments.position):
        print(f"fault_view: FAIL, position {arguments.position} of chain {arguments.chain} not found")
        return 1

    if arguments.action == "swap":
        following = lines[target + 1].split()
        fields[1], following[1] = following[1], fields[1]
        lines[target] = f"{fields[0]:>5} {' '.join(fields[1:])}"
        lines[target + 1] = f"{following[0]:>5} {' '.join(following[1:])}"
    else:
        del lines[target]
        chain[5] = str(int(chain[5]) - 1)
        lines[start] = " ".join(chain)
        number = target
        while lines[number].split() and lines[number].split()[0] != "end":
            fields = lines[number].split()
            lines[number] = f"{int(fields[0]) - 1:>5} {' '.join(fields[1:])}"
            number += 1
    open(arguments.output, "w").write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
