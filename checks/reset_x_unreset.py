#!/usr/bin/env python3
# ============================================================================
# reset_x_unreset.py : netlist copy with one output flop unreset
# ============================================================================
import argparse
import re
import sys

from scan_netlist import Instance, NetlistError, Netlist, SCAN_FLOP, read_cell_outputs


def main():
    parser = argparse.ArgumentParser(description="tie the reset of the flop behind one output inactive")
    parser.add_argument("netlist")
    parser.add_argument("--port", default="bist_done")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        netlist.build_drivers(read_cell_outputs(arguments.models))

        found, inversions = netlist.source(arguments.port)
        flop = found[0]
        if not isinstance(flop, Instance) or not SCAN_FLOP.match(flop.cell):
            raise NetlistError(f"{arguments.port} is not driven by a flop through buffers")

        text = netlist.text[flop.start:flop.end]
        unreset, count = re.subn(r"\.RESET_B\s*\((?:[^()]*)\)", ".RESET_B(1'b1)", text)
        if count != 1:
            raise NetlistError(f"reset pin of {flop.name} not found")
        with open(arguments.output, "w") as output:
            output.write(netlist.text[:flop.start] + unreset + netlist.text[flop.end:])
        print(f"{arguments.port}: reset of {flop.name} tied inactive")
        return 0
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
