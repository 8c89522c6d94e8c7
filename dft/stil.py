#!/usr/bin/env python3
# ============================================================================
# stil.py : STIL pattern file of the stuck-at test set
# ============================================================================
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from scan_netlist import Netlist, NetlistError, read_view, ViewError  # noqa: E402

PERIOD_NS  = 50
STROBE_NS  = 15
CLOCKS     = ["clk_acq", "clk_fe"]
SETUP      = {"test_mode": "1", "test_bypass": "1", "rst_acq_n": "1", "rst_fe_n": "1", "bist_start": "0"}
SCAN_ENABLE = "scan_en"
RESETS     = ["rst_acq_n", "rst_fe_n"]


class PatternError(Exception):
    pass


def read_patterns(path):
    patterns = []
    free_order = output_order = None
    with open(path) as source:
        lines = source.read().split("\n")
    index = 0
    count = None
    current = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "patterns":
            count = int(fields[1])
        elif key == "free_order":
            free_order = fields[1:]
        elif key == "output_order":
            output_order = fields[1:]
        elif key == "pattern":
            current = {"number": int(fields[1]), "domain": fields[2]}
            if current["number"] != len(patterns):
                raise PatternError(f"{path}:{number}: pattern {fields[1]} out of order")
            patterns.append(current)
        elif key in ("inputs", "load", "outputs", "capture") and current is not None and len(fields) == 2:
            current[key] = fields[1]
        else:
            raise PatternError(f"{path}:{number}: line not read: {line[:60]}")
        index += 1
    if count is None or count != len(patterns) or free_order is None or output_order is None:
        raise PatternError(f"{path}: pattern count or signal order missing")
    return patterns, free_order, output_order


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def write(arguments):
    netlist = Netlist(arguments.netlist)
    chains, _ = read_view(arguments.view)
    patterns, free_order, output_order = read_patterns(arguments.patterns)
    flop_order = [line.split()[1] for line in open(arguments.flops) if line.strip()]
    flop_index = {name: number for number, name in enumerate(flop_order)}

    def bits(port):
        if port in netlist.widths:
            high, low = netlist.widths[port]
            return [f"{port}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        return [port]

    inputs  = [bit for port, direction in sorted(netlist.ports.items()) if direction == "input" for bit in bits(port)]
    outputs = [bit for port, direction in sorted(netlist.ports.items()) if direction == "output" for bit in bits(port)]
    if sorted(outputs) != sorted(output_order):
        raise PatternError("the outputs of the patterns differ from the netlist's")
    def natural(name):
        base, _, index = name.partition("[")
        return (base, int(index.rstrip("]")) if index else -1)

    free_data = [name for name in free_order if name != "capture_domain"]
    data_inputs = sorted(free_data, key=natural)
    data_position = [free_order.index(name) for name in data_inputs]
    output_names = sorted(output_order, key=natural)
    output_position = [output_order.index(name) for name in output_names]
    for name in data_inputs:
        if name not in inputs:
            raise PatternError(f"pattern input {name} is not an input of the netlist")
    scan_inputs  = [chain["scan_in"] for chain in chains]
    scan_outputs = [chain["scan_out"] for chain in chains]
    held = [name for name in data_inputs if name not in scan_inputs]
    others = [name for name in inputs if name not in CLOCKS]
    for name in others:
        if name not in data_inputs and name not in SETUP and name != SCAN_ENABLE:
            raise PatternError(f"input {name} has no value in the test setup")
    shifts = max(len(chain["flops"]) for chain in chains)
    for chain in chains:
        for flop in chain["flops"]:
            if flop["instance"] not in flop_index:
                raise PatternError(f"scan cell {flop['instance']} has no place in the patterns")

    def load_strings(pattern):
        result = {}
        for chain in chains:
            length = len(chain["flops"])
            text = ["0"] * (shifts - length)
            for position in range(length - 1, -1, -1):
                flop = chain["flops"][position]
                value = int(pattern["load"][flop_index[flop["instance"]]])
                text.append(str(value ^ flop["polarity"]))
            result[chain["scan_in"]] = "".join(text)
        return result

    def unload_strings(pattern):
        result = {}
        for chain in chains:
            length = len(chain["flops"])
            text = []
            for position in range(length - 1, -1, -1):
                flop = chain["flops"][position]
                value = pattern["capture"][flop_index[flop["instance"]]]
                if value == "X":
                    text.append("X")
                else:
                    text.append("H" if int(value) ^ flop["polarity"] ^ chain["inverted"] else "L")
            text += ["X"] * (shifts - length)
            result[chain["scan_out"]] = "".join(text)
        return result

    out = open(arguments.output, "w")
    write_line = out.write
    write_line("STIL 1.0;\n\n")
    write_line("Header {\n  Title \"acq_engine stuck-at patterns\";\n")
    write_line(f"  Source \"{os.path.basename(arguments.netlist)}\";\n")
    write_line("  Ann {* written by dft/stil.py from the generated pattern set *}\n}\n\n")

    write_line("Signals {\n")
    for name in inputs:
        extra = " { ScanIn; }" if name in scan_inputs else ";"
        write_line(f"  \"{name}\" In{extra}\n")
    for name in outputs:
        extra = " { ScanOut; }" if name in scan_outputs else ";"
        write_line(f"  \"{name}\" Out{extra}\n")
    write_line("}\n\n")

    write_line("SignalGroups {\n")
    write_line(f"  \"all_inputs\" = '{quoted(inputs)}';\n")
    write_line(f"  \"inputs\" = '{quoted(others)}';\n")
    write_line(f"  \"all_outputs\" = '{quoted(output_names)}';\n")
    write_line(f"  \"data_inputs\" = '{quoted(data_inputs)}';\n")
    write_line(f"  \"held_inputs\" = '{quoted(held)}';\n")
    write_line(f"  \"scan_inputs\" = '{quoted(scan_inputs)}';\n")
    write_line(f"  \"scan_outputs\" = '{quoted(scan_outputs)}';\n")
    write_line(f"  \"clocks\" = '{quoted(CLOCKS)}';\n")
    write_line("}\n\n")

    write_line("ScanStructures {\n")
    for chain in chains:
        write_line(f"  ScanChain \"chain{chain['number']}\" {{\n")
        write_line(f"    ScanLength {len(chain['flops'])};\n")
        write_line(f"    ScanIn \"{chain['scan_in']}\";\n    ScanOut \"{chain['scan_out']}\";\n")
        write_line(f"    ScanMasterClock \"{chain['clock']}\";\n")
        if chain["inverted"]:
            write_line("    ScanInversion 1;\n")
        write_line("    ScanCells\n")
        for flop in chain["flops"]:
            prefix = "!" if flop["polarity"] else ""
            write_line(f"      {prefix}\"{flop['instance']}.Q\"\n")
        write_line("    ;\n  }\n")
    write_line("}\n\n")

    write_line("Timing {\n")
    for table in ("shift", "capture"):
        write_line(f"  WaveformTable \"{table}\" {{\n    Period '{PERIOD_NS}ns';\n    Waveforms {{\n")
        write_line("      \"inputs\" { 01 { '0ns' D/U; } }\n")
        write_line("      \"clocks\" { 0P { '0ns' D; '20ns' D/U; '30ns' D; } }\n")
        write_line(f"      \"all_outputs\" {{ LHX {{ '0ns' X; '{STROBE_NS}ns' L/H/X; }} }}\n")
        write_line("    }\n  }\n")
    write_line("}\n\n")

    write_line("PatternBurst \"burst\" {\n  PatList { \"patterns\"; }\n}\n\n")
    write_line("PatternExec {\n  PatternBurst \"burst\";\n}\n\n")

    setup = " ".join(f"\"{name}\"={value};" for name, value in SETUP.items())
    outputs_x = "X" * len(output_order)
    write_line("Procedures {\n")
    write_line("  \"load_unload\" {\n    W \"shift\";\n")
    write_line(f"    V {{ {setup} \"{SCAN_ENABLE}\"=1; \"clocks\"=00; \"held_inputs\"={'0' * len(held)}; "
               f"\"all_outputs\"={outputs_x}; }}\n")
    hashes = "#" * len(chains)
    write_line(f"    Shift {{ V {{ \"scan_inputs\"={hashes}; \"scan_outputs\"={hashes}; \"clocks\"=PP; }} }}\n  }}\n")
    for clock in CLOCKS:
        pulses = "".join("P" if name == clock else "0" for name in CLOCKS)
        write_line(f"  \"capture_{clock}\" {{\n    W \"capture\";\n")
        write_line(f"    V {{ {setup} \"{SCAN_ENABLE}\"=0; \"clocks\"=00; \"data_inputs\"={'#' * len(data_inputs)}; "
                   f"\"all_outputs\"={'#' * len(output_order)}; }}\n")
        write_line(f"    V {{ \"clocks\"={pulses}; \"all_outputs\"={outputs_x}; }}\n  }}\n")
    write_line("}\n\n")

    # The chain test starts from the reset state, so the setup pulses both
    # resets, which test_mode hands straight to the flops.
    reset = " ".join(f"\"{name}\"={0 if name in RESETS else value};" for name, value in SETUP.items())
    write_line("MacroDefs {\n  \"test_setup\" {\n    W \"shift\";\n")
    for values in (reset, setup):
        write_line(f"    V {{ {values} \"{SCAN_ENABLE}\"=0; \"clocks\"=00; \"data_inputs\"={'0' * len(data_inputs)}; "
                   f"\"all_outputs\"={outputs_x}; }}\n")
    write_line("  }\n}\n\n")

    write_line("Pattern \"patterns\" {\n  W \"shift\";\n  \"test_setup\": Macro \"test_setup\";\n")
    previous = None
    for pattern in patterns:
        write_line(f"  \"pattern {pattern['number']}\": Call \"load_unload\" {{\n")
        if previous is not None:
            for name, text in unload_strings(previous).items():
                write_line(f"    \"{name}\"={text};\n")
        else:
            for name in scan_outputs:
                write_line(f"    \"{name}\"={'X' * shifts};\n")
        for name, text in load_strings(pattern).items():
            write_line(f"    \"{name}\"={text};\n")
        write_line("  }\n")
        if pattern["domain"] != "chain":
            data = "".join(pattern["inputs"][position] for position in data_position)
            if len(pattern["inputs"]) != len(free_order) or len(pattern["outputs"]) != len(output_order):
                raise PatternError(f"pattern {pattern['number']}: input or output string of the wrong length")
            expected = "".join({"0": "L", "1": "H", "X": "X"}[pattern["outputs"][position]] for position in output_position)
            write_line(f"  Call \"capture_{pattern['domain']}\" {{\n")
            write_line(f"    \"data_inputs\"={data};\n    \"all_outputs\"={expected};\n  }}\n")
        previous = pattern
    write_line("  \"end\": Call \"load_unload\" {\n")
    for name, text in unload_strings(previous).items():
        write_line(f"    \"{name}\"={text};\n")
    for name in scan_inputs:
        write_line(f"    \"{name}\"={'0' * shifts};\n")
    write_line("  }\n}\n")
    out.close()

    capture = sum(1 for pattern in patterns if pattern["domain"] != "chain")
    cycles = 2 + (len(patterns) + 1) * (shifts + 1) + 2 * capture
    print(f"stil: {len(patterns)} patterns, {len(chains)} chains of at most {shifts} cells, {cycles} tester cycles "
          f"of {PERIOD_NS} ns, {arguments.output}")
    return cycles


def main():
    parser = argparse.ArgumentParser(description="STIL of the stuck-at patterns")
    parser.add_argument("netlist")
    parser.add_argument("--view", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        write(arguments)
    except (PatternError, NetlistError, ViewError, OSError, ValueError, KeyError) as error:
        print(f"stil: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
