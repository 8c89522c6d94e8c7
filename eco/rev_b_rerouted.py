#!/usr/bin/env python3
# ============================================================================
# rev_b_rerouted.py : nets whose wiring changed between two DEFs
# ============================================================================

import argparse
import re
import sys


def sections(path):
    """Components and nets of a DEF, each net as its pins and its wiring."""
    components = {}
    nets = {}
    section = None
    name = None
    with open(path) as stream:
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS"):
                section = word
                continue
            if word == "END":
                section = None
                continue
            if section == "COMPONENTS" and word == "-":
                fields = line.split()
                components[fields[1]] = " ".join(fields[2:])
            elif section == "NETS":
                if word == "-":
                    name = line.split()[1]
                    nets[name] = [line]
                else:
                    nets[name].append(line)
    return components, nets


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def split_net(lines):
    """Pins and wiring text of a net, the pins ending at its first option."""
    text = " ".join(lines).replace(";", " ")
    header, _, rest = text.partition(" + ")
    return header, rest


def wiring(text):
    """The net's wire elements with '*' written out, as a sorted list."""
    elements = []
    for part in re.split(r"\bROUTED\b|\bFIXED\b|\bCOVER\b|\bNEW\b", text)[1:]:
        last = None
        points = []
        for x, y, extension in POINT.findall(part):
            if last is not None:
                x = last[0] if x == "*" else x
                y = last[1] if y == "*" else y
            last = (x, y)
            points.append(f"{x},{y}" + (f",{extension}" if extension else ""))
        rest = POINT.sub(" ", part)
        rest = re.sub(r"\+?\s*\b(SHAPE|USE|WEIGHT|SOURCE)\s+\S+", " ", rest).replace("+", " ")
        elements.append(" ".join(rest.split()[:1] + points + rest.split()[1:]))
    return sorted(elements)


def pins(header):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header))


def main():
    parser = argparse.ArgumentParser(description="Counts the nets whose wiring changed between two DEFs.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", required=True, help="file of the nets the change may reroute, one a line")
    parser.add_argument("--released", help="file of untouched nets left free to make way to spare pins")
    parser.add_argument("--report", help="file for the listing of changed nets")
    arguments = parser.parse_args()

    with open(arguments.touched) as stream:
        touched = {line.strip() for line in stream if line.strip()}
    released = set()
    if arguments.released:
        with open(arguments.released) as stream:
            released = {line.strip().replace("\\", "") for line in stream if line.strip()}

    components_before, nets_before = sections(arguments.before)
    components_after, nets_after = sections(arguments.after)

    cells_changed = sorted(
        name for name in set(components_before) | set(components_after)
        if components_before.get(name) != components_after.get(name)
    )

    rows = []
    for name in sorted(set(nets_before) | set(nets_after)):
        if name not in nets_before:
            rows.append((name, "added"))
        elif name not in nets_after:
            rows.append((name, "removed"))
        else:
            header_before, wires_before = split_net(nets_before[name])
            header_after, wires_after = split_net(nets_after[name])
            pins_changed = pins(header_before) != pins(header_after)
            wiring_changed = wiring(wires_before) != wiring(wires_after)
            if pins_changed or wiring_changed:
                rows.append((name, "pins and wiring" if pins_changed and wiring_changed else "pins" if pins_changed else "wiring"))

    # The DEF writer escapes brackets in names, the touched list may not.
    def listed(name):
        return name in touched or name.replace("\\", "") in {entry.replace("\\", "") for entry in touched}

    def kind(name):
        if listed(name):
            return "listed"
        return "freed" if name.replace("\\", "") in released else "no"

    freed = [row for row in rows if kind(row[0]) == "freed"]
    outside = [row for row in rows if kind(row[0]) == "no"]
    lines = [f"{'net':<60} {'change':<16} listed"]
    lines += [f"{name:<60} {change:<16} {kind(name)}" for name, change in rows]
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(lines + [f"cell changed: {name}" for name in cells_changed]) + "\n")

    print(f"nets rerouted: {len(rows)} ({len(rows) - len(freed) - len(outside)} listed, {len(freed)} freed for spare pins, "
          f"{len(outside)} others), touched list {len(touched)}, components changed {len(cells_changed)}")
    for name, change in freed:
        print(f"  freed for a spare pin: {name} ({change})")
    for name, change in outside[:20]:
        print(f"  not listed: {name} ({change})")
    if outside or cells_changed:
        print(f"FAIL rev-b-rerouted: {len(outside)} nets outside the touched list changed, "
              f"{len(cells_changed)} components changed")
        return 1
    print(f"PASS rev-b-rerouted: only touched nets changed, and {len(freed)} nets over used spare pins, and no component")
    return 0


if __name__ == "__main__":
    sys.exit(main())
