#!/usr/bin/env python3
# ============================================================================
# trial_load.py : instance power of a layout for the grid trials
# ============================================================================
import argparse
import re
import sys

IR_FACTOR = 1.25


def fail(message):
    print(f"FAIL trial-load: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("power")
    parser.add_argument("--output", required=True)
    parser.add_argument("--factors", required=True)
    parser.add_argument("--virus-mw", type=float, nargs="*", default=[])
    arguments = parser.parse_args()

    try:
        with open(arguments.def_file) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {arguments.def_file}: {error.strerror}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{arguments.def_file} has no COMPONENTS")
    names = {name.replace("\\", "") for name in re.findall(r"^\s*- (\S+) \S+ ", section.group(2), re.M)}
    if len(names) != int(section.group(1)):
        fail(f"{arguments.def_file}: {len(names)} of {section.group(1)} components read")

    # Cells of the power file that the layout lacks must draw nothing, as
    # fill cells laid again after a change do.
    kept = 0
    dropped = 0
    total = 0.0
    try:
        with open(arguments.power) as source, open(arguments.output, "w") as output:
            header = source.readline()
            if not header.startswith("instance\t") or not header.rstrip("\n").endswith("\ttotal_w"):
                fail(f"{arguments.power} does not start with instance ... total_w")
            output.write(header)
            for number, line in enumerate(source, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    watts = float(fields[-1])
                except ValueError:
                    fail(f"{arguments.power} line {number}: power is not a number")
                if fields[0].replace("\\", "") not in names:
                    if watts != 0.0:
                        fail(f"{fields[0]} draws {watts:.3e} W and is not in {arguments.def_file}")
                    dropped += 1
                    continue
                output.write(line)
                kept += 1
                total += watts
    except OSError as error:
        fail(f"cannot read {arguments.power}: {error.strerror}")
    if total <= 0:
        fail(f"{arguments.power} draws no power in {arguments.def_file}")

    with open(arguments.factors, "w") as stream:
        stream.write(f"measured {IR_FACTOR:.6f} {total * 1e3:.3f}\n")
        for virus in arguments.virus_mw:
            stream.write(f"{virus:g}mW {IR_FACTOR * virus / (total * 1e3):.6f} {virus:.3f}\n")
    print(f"trial-load: {kept} instances, {total * 1e3:.3f} mW, {dropped} cells without power left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
