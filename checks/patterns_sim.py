#!/usr/bin/env python3
# ============================================================================
# patterns_sim.py : STIL reader and bench writer of the pattern simulation
# ============================================================================
import argparse
import hashlib
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_netlist import Instance, Netlist, NetlistError, ViewError, read_cell_outputs, read_view  # noqa: E402

TOP = "acq_engine"

# groups whose members are fixed by the test setup
DATA_INPUTS = ([f"cmd_tdata[{bit}]" for bit in range(32)] + ["cmd_tvalid", "cmd_tlast", "rsp_tready"]
               + [f"fe_i[{bit}]" for bit in range(2)] + [f"fe_q[{bit}]" for bit in range(2)] + ["fe_valid"]
               + [f"scan_in[{bit}]" for bit in range(8)])
CLOCKS      = ("clk_acq", "clk_fe")

# inputs held through the whole test, and their value, but for one pulse of
# the resets in the test setup
HELD   = {"test_mode": "1", "test_bypass": "1", "rst_acq_n": "1", "rst_fe_n": "1", "bist_start": "0"}
RESETS = ("rst_acq_n", "rst_fe_n")

CAPTURES = {"capture_clk_acq": "clk_acq", "capture_clk_fe": "clk_fe"}

TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}

SPACE  = re.compile(r"\s+|//[^\n]*|/\*.*?\*/", re.DOTALL)
WORD   = re.compile(r"[^\s{};=:\"']+")
REPEAT = re.compile(r"\\r(\d+)\s+([^\s\\]+)")


class StilError(Exception):
    pass


# ----------------------------------------------------------------------------
# Statements
# ----------------------------------------------------------------------------
# A STIL file is read as nested statements. Each statement is a list of atoms
# closed by ';' or by a block. An assignment keeps its raw text up to the ';'
# with its offset, which the flip command needs.
class Statement:
    def __init__(self, line):
        self.line   = line
        self.label  = None
        self.atoms  = []
        self.value  = None
        self.offset = None
        self.block  = None

    @property
    def keyword(self):
        return self.atoms[0] if self.atoms else None

    def where(self, path):
        return f"{path}:{self.line}"


class Reader:
    def __init__(self, path):
        self.path     = path
        self.text     = open(path).read()
        self.position = 0
        self.line     = 1

    def fail(self, message):
        raise StilError(f"{self.path}:{self.line}: {message}")

    def advance(self, count):
        self.line     += self.text.count("\n", self.position, self.position + count)
        self.position += count

    def skip_space(self):
        while self.position < len(self.text):
            match = SPACE.match(self.text, self.position)
            if not match or not match.group():
                return
            self.advance(len(match.group()))

    def until(self, closing):
        end = self.text.find(closing, self.position)
        if end < 0:
            self.fail(f"no closing {closing!r}")
        body = self.text[self.position:end]
        self.advance(end - self.position + len(closing))
        return body

    def statements(self, closed):
        result = []
        while True:
            self.skip_space()
            if self.position >= len(self.text):
                if closed:
                    self.fail("block not closed")
                return result
            if self.text[self.position] == "}":
                if not closed:
                    self.fail("'}' without a block")
                self.advance(1)
                return result
            result.append(self.statement())

    def statement(self):
        statement = Statement(self.line)
        while True:
            self.skip_space()
            if self.position >= len(self.text):
                self.fail("statement not closed")
            char = self.text[self.position]

            # Ann {* text *} ends at its closing brace
            if self.text.startswith("{*", self.position):
                self.advance(2)
                statement.atoms.append(("annotation", self.until("*}")))
                if statement.atoms[0] == "Ann":
                    break
                continue
            if char == ";":
                self.advance(1)
                break
            if char == "{":
                self.advance(1)
                statement.block = self.statements(True)
                break
            if char == "}":
                self.fail(f"statement {' '.join(map(str, statement.atoms))} not closed")
            if char == "=":
                self.advance(1)
                statement.offset = self.position
                statement.value  = self.until(";")
                break
            if char == ":":
                if len(statement.atoms) != 1 or statement.label is not None:
                    self.fail("label in the wrong place")
                statement.label = statement.atoms.pop()
                self.advance(1)
                continue
            if char == '"':
                self.advance(1)
                statement.atoms.append(self.until('"'))
                continue
            if char == "'":
                self.advance(1)
                statement.atoms.append(("expression", self.until("'")))
                continue
            match = WORD.match(self.text, self.position)
            statement.atoms.append(match.group())
            self.advance(len(match.group()))
        return statement


def expression_of(atom, where):
    if not isinstance(atom, tuple) or atom[0] != "expression":
        raise StilError(f"{where}: expected a quoted expression, found {atom!r}")
    return atom[1]


def time_of(atom, where):
    text  = expression_of(atom, where).strip()
    match = re.fullmatch(r"([0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?)\s*([a-z]*)", text)
    if not match or match.group(2) not in TIME_UNITS:
        raise StilError(f"{where}: time {text!r} not read")
    return float(match.group(1)) * TIME_UNITS[match.group(2)]


# Vector data: WFCs, '#' for parameter data, whitespace and \rN repeats. Each
# character comes with its offset in the file, or -1 where a repeat made it.
def vector_data(text, offset, where):
    data    = []
    offsets = []
    index   = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
            continue
        if char == "\\":
            match = REPEAT.match(text, index)
            if not match:
                raise StilError(f"{where}: vector data {text[index:index + 12]!r} not read")
            repeated = match.group(2) * int(match.group(1))
            data    += repeated
            offsets += [-1] * len(repeated)
            index    = match.end()
            continue
        if not (char.isalnum() and char.isascii()) and char != "#":
            raise StilError(f"{where}: character {char!r} in vector data")
        data.append(char)
        offsets.append(offset + index)
        index += 1
    return "".join(data), offsets


# ----------------------------------------------------------------------------
# Test program
# ----------------------------------------------------------------------------
class Program:
    def __init__(self, path):
        self.path          = path
        self.signals       = {}
        self.order         = []
        self.scan_ports    = {}
        self.groups        = {}
        self.chains        = []
        self.tables        = {}
        self.timing        = None
        self.procedures    = {}
        self.macros        = {}
        self.pattern       = None
        self.pattern_name  = None
        self.pattern_lists = []
        self.notes         = []
        self.read()

    def where(self, statement):
        return statement.where(self.path)

    def fail(self, statement, message):
        raise StilError(f"{self.where(statement)}: {message}")

    def read(self):
        reader = Reader(self.path)
        top    = reader.statements(False)
        if not top or top[0].atoms[:1] != ["STIL"]:
            raise StilError(f"{self.path}: does not begin with a STIL statement")
        handlers = {"STIL": self.read_version, "Header": None, "Signals": self.read_signals,
                    "SignalGroups": self.read_groups, "ScanStructures": self.read_scan,
                    "Timing": self.read_timing, "PatternBurst": self.read_burst,
                    "PatternExec": self.read_exec, "Procedures": self.read_procedures,
                    "MacroDefs": self.read_macros, "Pattern": self.read_pattern, "Ann": None}
        for statement in top:
            keyword = statement.keyword
            if keyword not in handlers:
                self.fail(statement, f"statement {keyword!r} not read")
            if handlers[keyword]:
                handlers[keyword](statement)
        for name, required in (("Signals", self.signals), ("SignalGroups", self.groups),
                               ("ScanStructures", self.chains), ("Timing", self.tables),
                               ("Procedures", self.procedures), ("Pattern", self.pattern)):
            if not required:
                raise StilError(f"{self.path}: no {name} block")
        if self.pattern_lists and self.pattern_name not in self.pattern_lists:
            raise StilError(f"{self.path}: pattern {self.pattern_name} is in no PatList")

    def read_version(self, statement):
        if statement.atoms != ["STIL", "1.0"]:
            self.fail(statement, f"STIL version {' '.join(map(str, statement.atoms[1:]))} not read")
        for inner in statement.block or []:
            if inner.keyword != "Design":
                self.fail(inner, f"STIL extension {inner.keyword!r} not read")

    # ------------------------------------------------------------------------
    # Signals and groups
    # ------------------------------------------------------------------------
    def read_signals(self, statement):
        for inner in statement.block or []:
            if len(inner.atoms) != 2 or inner.atoms[1] not in ("In", "Out") or inner.value is not None:
                self.fail(inner, f"signal statement {' '.join(map(str, inner.atoms))} not read")
            name, direction = inner.atoms
            if name in self.signals:
                self.fail(inner, f"signal {name} declared twice")
            self.signals[name] = direction
            self.order.append(name)
            for attribute in inner.block or []:
                if attribute.atoms not in (["ScanIn"], ["ScanOut"]):
                    self.fail(attribute, f"signal attribute {attribute.atoms} not read")
                if (attribute.atoms[0] == "ScanIn") != (direction == "In"):
                    self.fail(attribute, f"{attribute.atoms[0]} on {direction} signal {name}")
                self.scan_ports[name] = attribute.atoms[0]

    def read_groups(self, statement):
        for inner in statement.block or []:
            if len(inner.atoms) != 1 or inner.value is None:
                self.fail(inner, "signal group not read")
            name = inner.atoms[0]
            text = inner.value.strip()
            if not (text.startswith("'") and text.endswith("'")):
                self.fail(inner, f"group {name} is not a quoted expression")
            members = []
            for term in text[1:-1].split("+"):
                term = term.strip()
                if not re.fullmatch(r'"[^"]+"|[A-Za-z_][\w\[\]]*', term):
                    self.fail(inner, f"term {term!r} of group {name} not read")
                term = term.strip('"')
                members += self.groups.get(term, [term])
            for member in members:
                if member not in self.signals:
                    self.fail(inner, f"group {name} names {member}, which is not a signal")
            if len(set(members)) != len(members):
                self.fail(inner, f"group {name} lists a signal twice")
            if name in self.groups or name in self.signals:
                self.fail(inner, f"group {name} declared twice or named like a signal")
            self.groups[name] = members

    def members(self, name, statement):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        self.fail(statement, f"{name} is neither a signal nor a group")

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    def read_scan(self, statement):
        for inner in statement.block or []:
            if inner.keyword != "ScanChain" or len(inner.atoms) != 2 or inner.block is None:
                self.fail(inner, "scan structure statement not read")
            chain = {"name": inner.atoms[1], "cells": None, "line": inner.line}
            for field in inner.block:
                keyword = field.keyword
                if keyword == "ScanCells":
                    chain["cells"] = field.atoms[1:]
                    continue
                if len(field.atoms) != 2 or keyword not in ("ScanLength", "ScanIn", "ScanOut", "ScanMasterClock"):
                    self.fail(field, f"scan chain field {keyword!r} not read")
                chain[keyword] = field.atoms[1]
            for keyword in ("ScanLength", "ScanIn", "ScanOut", "ScanMasterClock"):
                if keyword not in chain or not chain["cells"]:
                    self.fail(inner, f"scan chain {chain['name']} has no {keyword if keyword in chain else 'ScanCells'}")
            if not chain["ScanLength"].isdigit() or int(chain["ScanLength"]) != len(chain["cells"]):
                self.fail(inner, f"scan chain {chain['name']} has length {chain['ScanLength']} "
                                 f"and {len(chain['cells'])} cells")
            self.chains.append(chain)

    # ------------------------------------------------------------------------
    # Timing
    # ------------------------------------------------------------------------
    # Each waveform is reduced to one of: a drive (0, 1, X or Z) at one time,
    # a positive pulse, a compare (L or H) at one time, or no compare.
    def read_timing(self, statement):
        for table in statement.block or []:
            if table.keyword != "WaveformTable" or len(table.atoms) != 2 or table.block is None:
                self.fail(table, "timing statement not read")
            name   = table.atoms[1]
            period = None
            shapes = {}
            for field in table.block:
                if field.keyword == "Period" and len(field.atoms) == 2:
                    period = time_of(field.atoms[1], self.where(field))
                elif field.keyword == "Waveforms" and field.block is not None:
                    for group in field.block:
                        self.read_waveforms(group, shapes)
                else:
                    self.fail(field, f"waveform table field {field.keyword!r} not read")
            if period is None:
                self.fail(table, f"waveform table {name} has no period")
            self.tables[name] = {"period": period, "shapes": shapes, "line": table.line}

    def read_waveforms(self, group, shapes):
        if len(group.atoms) != 1 or group.block is None:
            self.fail(group, "waveform group not read")
        for signal in self.members(group.atoms[0], group):
            for definition in group.block:
                if len(definition.atoms) != 1 or definition.block is None:
                    self.fail(definition, "waveform definition not read")
                codes  = definition.atoms[0]
                events = []
                for event in definition.block:
                    if len(event.atoms) != 2:
                        self.fail(event, "waveform event not read")
                    names = event.atoms[1].split("/")
                    if len(names) not in (1, len(codes)):
                        self.fail(event, f"{len(names)} events for {len(codes)} waveform characters")
                    events.append((time_of(event.atoms[0], self.where(event)), names))
                for index, code in enumerate(codes):
                    sequence = [(time, names[index if len(names) > 1 else 0]) for time, names in events]
                    if (signal, code) in shapes:
                        self.fail(definition, f"waveform character {code} of {signal} defined twice")
                    shapes[(signal, code)] = self.shape(sequence, signal, code, definition)

    # A waveform the bench cannot apply fails only where a vector uses it.
    def shape(self, sequence, signal, code, statement):
        times  = [time for time, _ in sequence]
        events = [event for _, event in sequence]
        if times != sorted(times) or len(set(times)) != len(times):
            self.fail(statement, f"events of {signal} {code} are not in time order")
        drives = {"D": "0", "U": "1", "N": "X", "Z": "Z"}
        if self.signals[signal] == "In":
            if len(set(events)) == 1 and events[0] in drives:
                return ("drive", drives[events[0]], times[0])
            if events == ["D", "U", "D"]:
                return ("pulse", "P", tuple(times))
        else:
            compares = [(time, event) for time, event in sequence if event in ("L", "H")]
            if all(event == "X" for event in events if event not in ("L", "H")):
                if not compares:
                    return ("mask", "X", None)
                if len(compares) == 1:
                    return ("compare", compares[0][1], compares[0][0])
        return ("unread", " ".join(f"{time:g} {event}" for time, event in sequence), None)

    # Every table must put inputs, strobes and clock edges at the same times,
    # since the bench applies one cycle shape.
    def check_timing(self):
        times = {"apply": set(), "strobe": set(), "pulse": set(), "period": set()}
        for table in self.tables.values():
            times["period"].add(table["period"])
            for (signal, code), (kind, _, time) in table["shapes"].items():
                if kind == "drive":
                    times["apply"].add(time)
                elif kind == "compare":
                    times["strobe"].add(time)
                elif kind == "pulse":
                    times["pulse"].add(time)
        for key in ("apply", "strobe", "pulse", "period"):
            if len(times[key]) != 1:
                raise StilError(f"{self.path}: the waveform tables have {len(times[key])} {key} times "
                                f"({sorted(times[key])}), the bench takes one")
        apply, strobe, pulse, period = (next(iter(times[key])) for key in ("apply", "strobe", "pulse", "period"))
        if not (pulse[0] == apply < strobe < pulse[1] < pulse[2] <= period):
            raise StilError(f"{self.path}: cycle of {period} ns with inputs at {apply}, strobe at {strobe} "
                            f"and clock pulse at {pulse[1]} to {pulse[2]} not read")
        self.timing = {"period": period, "apply": apply, "strobe": strobe, "rise": pulse[1], "fall": pulse[2]}

    # ------------------------------------------------------------------------
    # Bursts, procedures, macros and the pattern
    # ------------------------------------------------------------------------
    def read_burst(self, statement):
        for inner in statement.block or []:
            if inner.keyword != "PatList" or inner.block is None:
                self.fail(inner, f"pattern burst field {inner.keyword!r} not read")
            self.pattern_lists += [entry.keyword for entry in inner.block]

    def read_exec(self, statement):
        for inner in statement.block or []:
            if inner.keyword not in ("Timing", "PatternBurst", "Category", "Selector"):
                self.fail(inner, f"pattern exec field {inner.keyword!r} not read")

    def read_procedures(self, statement):
        for inner in statement.block or []:
            if len(inner.atoms) != 1 or inner.block is None:
                self.fail(inner, "procedure not read")
            self.procedures[inner.atoms[0]] = inner.block

    def read_macros(self, statement):
        for inner in statement.block or []:
            if len(inner.atoms) != 1 or inner.block is None:
                self.fail(inner, "macro not read")
            self.macros[inner.atoms[0]] = inner.block

    def read_pattern(self, statement):
        if self.pattern is not None:
            self.fail(statement, "a second Pattern block")
        if len(statement.atoms) != 2 or statement.block is None:
            self.fail(statement, "pattern block not read")
        self.pattern      = statement.block
        self.pattern_name = statement.atoms[1]


# ----------------------------------------------------------------------------
# Checks against the netlist ports and the scan chain view
# ----------------------------------------------------------------------------
def netlist_ports(path):
    text   = open(path).read(200000)
    header = re.search(rf"\bmodule\s+{TOP}\b.*?;(.*?)\b(wire|{re.escape(TOP)}|sg13g2)", text, re.DOTALL)
    if not header:
        raise StilError(f"{path}: module {TOP} not found")
    ports = {}
    for match in re.finditer(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", header.group(1)):
        direction = "In" if match.group(1) == "input" else "Out"
        if match.group(2) is None:
            ports[match.group(4)] = direction
        else:
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{match.group(4)}[{bit}]"] = direction
    return ports


def check_program(program, view_path, netlist_path):
    failures = []
    ports    = netlist_ports(netlist_path)
    for name, direction in ports.items():
        if program.signals.get(name) != direction:
            failures.append(f"port {name} ({direction}) is {program.signals.get(name, 'missing')} in the STIL")
    for name in program.signals:
        if name not in ports:
            failures.append(f"signal {name} is not a port of {TOP}")

    inputs  = [name for name in program.order if program.signals[name] == "In"]
    outputs = [name for name in program.order if program.signals[name] == "Out"]
    wanted  = {"all_inputs": set(inputs), "all_outputs": set(outputs), "data_inputs": set(DATA_INPUTS),
               "clocks": set(CLOCKS), "scan_inputs": {f"scan_in[{bit}]" for bit in range(8)},
               "scan_outputs": {f"scan_out[{bit}]" for bit in range(8)}}
    for name, members in wanted.items():
        if name not in program.groups:
            failures.append(f"group {name} is missing")
        elif set(program.groups[name]) != members:
            extra   = sorted(set(program.groups[name]) - members)
            missing = sorted(members - set(program.groups[name]))
            failures.append(f"group {name} differs: extra {extra[:4]}, missing {missing[:4]}")
    for name in ports:
        if name.startswith(("scan_in[", "scan_out[")) and name not in program.scan_ports:
            failures.append(f"{name} has no scan attribute")

    chains, lines = read_view(view_path)
    with open(netlist_path, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()
    if f"# Netlist SHA-256: {digest}" not in lines:
        failures.append(f"the scan chain view {view_path} was not written from {netlist_path}")
    if len(program.chains) != len(chains):
        failures.append(f"{len(program.chains)} scan chains in the STIL, {len(chains)} in the view")
    for chain, viewed in zip(program.chains, chains):
        label = f"scan chain {chain['name']} (line {chain['line']})"
        for key, value in (("ScanIn", viewed["scan_in"]), ("ScanOut", viewed["scan_out"]),
                           ("ScanMasterClock", viewed["clock"]), ("ScanLength", str(viewed["length"]))):
            if chain[key] != value:
                failures.append(f"{label}: {key} {chain[key]}, the view has {value}")
        cells = [f"{flop['instance']}.{flop['pin']}" for flop in viewed["flops"]]
        if chain["cells"] != cells:
            for position, (cell, expected) in enumerate(zip(chain["cells"] + [None] * len(cells), cells), 1):
                if cell != expected:
                    failures.append(f"{label}: cell {position} is {cell}, the view has {expected}")
                    break
    if failures:
        raise StilError("\n".join(f"{program.path}: {failure}" for failure in failures))
    return chains


# ----------------------------------------------------------------------------
# Expansion into cycles
# ----------------------------------------------------------------------------
# The pattern block is run as a tester would. Signals keep their waveform
# character from one vector to the next. Each cycle becomes one character per
# input (0 1 X Z P) and per output (L H X), inputs first, in Signals order.
class Expander:
    def __init__(self, program, chains):
        self.program    = program
        self.inputs     = [name for name in program.order if program.signals[name] == "In"]
        self.outputs    = [name for name in program.order if program.signals[name] == "Out"]
        self.names      = self.inputs + self.outputs
        self.index      = {name: index for index, name in enumerate(self.names)}
        self.codes      = [None] * len(self.names)
        self.chars      = ["X"] * len(self.names)
        self.changed    = set()
        self.table      = None
        self.shift      = max(chain["length"] for chain in chains)
        self.chains     = chains
        self.labels     = []
        self.calls      = {}

    def fail(self, statement, message):
        self.program.fail(statement, message)

    def select_table(self, statement):
        if len(statement.atoms) != 2 or statement.atoms[1] not in self.program.tables:
            self.fail(statement, f"waveform table {statement.atoms[1:]} not defined")
        table = self.program.tables[statement.atoms[1]]
        if table is not self.table:
            self.table = table
            for index, code in enumerate(self.codes):
                self.set_code(index, code, statement, True)

    # Character of a waveform in the current table
    def set_code(self, index, code, statement, again=False):
        if code == self.codes[index] and not again:
            return
        self.codes[index] = code
        char = "X"
        if code is not None:
            if self.table is None:
                self.fail(statement, "vector data before any waveform table")
            shape = self.table["shapes"].get((self.names[index], code))
            if shape is None:
                self.fail(statement, f"waveform character {code} of {self.names[index]} is not in the table")
            if shape[0] == "unread":
                self.fail(statement, f"waveform {code} of {self.names[index]} ({shape[1]}) not read")
            char = shape[1]
        if char != self.chars[index]:
            self.chars[index] = char
            self.changed.add(index)

    def parameters(self, statement):
        values = {}
        for inner in statement.block or []:
            if len(inner.atoms) != 1 or inner.value is None:
                self.fail(inner, "parameter not read")
            name = inner.atoms[0]
            data, _ = vector_data(inner.value, inner.offset, self.program.where(inner))
            if "#" in data:
                self.fail(inner, f"parameter {name} holds '#'")
            self.program.members(name, inner)
            if name in values:
                self.fail(inner, f"parameter {name} passed twice")
            values[name] = {"data": data, "used": 0, "shifted": False}
        return values

    # One character of a '#', from the parameter named like the group if one
    # was passed, else from the parameter of the signal itself
    def take(self, parameters, group, signal, statement):
        for name in (group, signal):
            parameter = parameters.get(name)
            if parameter is None:
                continue
            if parameter["used"] >= len(parameter["data"]):
                self.fail(statement, f"parameter {name} has no data left")
            parameter["used"] += 1
            return parameter["data"][parameter["used"] - 1]
        return None

    # The data of a vector statement is read once and kept with it.
    def assignments(self, inner):
        if not hasattr(inner, "assignments"):
            if len(inner.atoms) != 1 or inner.value is None:
                self.fail(inner, "vector statement not read")
            group   = inner.atoms[0]
            members = self.program.members(group, inner)
            data, _ = vector_data(inner.value, inner.offset, self.program.where(inner))
            if len(data) != len(members):
                self.fail(inner, f"{len(data)} characters for the {len(members)} signals of {group}")
            inner.assignments = (group, [(signal, self.index[signal], code) for signal, code in zip(members, data)])
        return inner.assignments

    def assign(self, statement, parameters, call):
        for inner in statement.block or []:
            if inner.keyword == "Ann" and inner.value is None:
                continue
            group, assignments = self.assignments(inner)
            for signal, index, code in assignments:
                if code == "#":
                    code = self.take(parameters, group, signal, inner)
                    if code is None:
                        call["missing"].add(signal)
                self.set_code(index, code, inner)

    def vector(self, statement):
        if self.table is None:
            self.fail(statement, "vector before any waveform table")
        changed      = self.changed
        self.changed = set()
        return "".join(self.chars), changed

    # Procedure or macro body, cycle by cycle. A Shift repeats its vectors
    # until the scan data passed to the call is used up.
    def run_body(self, body, parameters, call, emit):
        for statement in body:
            keyword = statement.keyword
            if keyword == "W":
                self.select_table(statement)
            elif keyword == "Ann" and statement.value is None and len(statement.atoms) > 1:
                continue
            elif keyword == "C" and statement.block is not None:
                self.assign(statement, parameters, call)
            elif keyword == "V" and statement.block is not None:
                self.assign(statement, parameters, call)
                emit(*self.vector(statement), call)
            elif keyword == "Shift" and statement.block is not None:
                if call["shifts"] or call["in_shift"]:
                    self.fail(statement, "a second Shift in one call")
                scan = [parameter for parameter in parameters.values() if parameter["shifted"]]
                if not scan:
                    self.fail(statement, f"Shift in {call['procedure']} without scan data")
                call["in_shift"] = True
                while not all(parameter["used"] == len(parameter["data"]) for parameter in scan):
                    before = sum(parameter["used"] for parameter in scan)
                    self.run_body(statement.block, parameters, call, emit)
                    if sum(parameter["used"] for parameter in scan) == before:
                        self.fail(statement, "Shift reads no scan data")
                    call["shifts"] += 1
                call["in_shift"] = False
            else:
                self.fail(statement, f"procedure statement {keyword!r} not read")

    # Calls and macros of the pattern block. Label "pattern N" opens pattern
    # N, and the last calls go under the label "end". Other labels may only
    # name statements of the setup before pattern 0.
    def run(self, emit):
        label    = None
        pattern  = -1
        finished = False
        for statement in self.program.pattern:
            keyword = statement.keyword
            if statement.label is not None and not re.fullmatch(r"pattern \d+|end", statement.label):
                if label is not None:
                    self.fail(statement, f"label {statement.label!r} after pattern 0")
            elif statement.label is not None and statement.label != label:
                if finished:
                    self.fail(statement, f"label {statement.label!r} after the end label")
                label = statement.label
                if label == "end":
                    finished = True
                else:
                    match = re.fullmatch(r"pattern (\d+)", label)
                    if not match or int(match.group(1)) != pattern + 1:
                        self.fail(statement, f"label {label!r} where pattern {pattern + 1} was due")
                    pattern += 1
                    self.labels.append(pattern)
            if keyword == "Ann" and statement.value is None and len(statement.atoms) > 1:
                continue
            if keyword == "W":
                self.select_table(statement)
                continue
            if keyword not in ("Macro", "Call") or len(statement.atoms) != 2:
                self.fail(statement, f"pattern statement {keyword!r} not read")
            name  = statement.atoms[1]
            table = self.program.macros if keyword == "Macro" else self.program.procedures
            if name not in table:
                self.fail(statement, f"{keyword.lower()} {name} not defined")

            parameters = self.parameters(statement)
            self.check_call(keyword, name, parameters, statement, pattern, label)
            call = {"label": label, "procedure": name, "pattern": pattern, "in_shift": False, "shifts": 0,
                    "missing": set()}
            # strobes of a load_unload are the response of the pattern before
            if name == "load_unload" and label != "end":
                call["pattern"] = pattern - 1
            self.run_body(table[name], parameters, call, emit)

            for parameter_name, parameter in parameters.items():
                if parameter["used"] != len(parameter["data"]):
                    self.fail(statement, f"parameter {parameter_name} has {len(parameter['data'])} characters, "
                                         f"{parameter['used']} were used")
            # A '#' with no data passed leaves an input unknown and an output
            # not compared, which is the safe reading for the bench.
            if call["missing"]:
                ports = sorted(call["missing"])
                self.program.notes.append(f"{self.program.where(statement)}: {label} {name} passes no data for "
                                          f"{' '.join(ports)}, driven X or not compared")
        if not finished:
            raise StilError(f"{self.program.path}: no end label")
        # chain tests, a load_unload alone, come before the first capture
        self.chain_tests = chain_tests(self.program)
        for number in self.labels:
            calls = self.calls.get(f"pattern {number}", [])
            if number < self.chain_tests and calls != ["load_unload"]:
                raise StilError(f"{self.program.path}: pattern {number} has the calls {calls}, not a chain test")
            if number >= self.chain_tests and len(calls) != 2:
                raise StilError(f"{self.program.path}: pattern {number} has the calls {calls}, not a load_unload and a capture")

    # Parameter lengths and the place of each call
    def check_call(self, keyword, name, parameters, statement, pattern, label):
        if keyword == "Macro":
            if label is not None:
                self.fail(statement, f"macro {name} inside {label}")
            return
        if label is None:
            self.fail(statement, f"call of {name} before pattern 0")
        if name == "load_unload":
            if self.calls.get(label):
                self.fail(statement, f"a second load_unload in {label}")
            for parameter_name, parameter in parameters.items():
                if parameter_name not in self.program.scan_ports:
                    self.fail(statement, f"load_unload takes {parameter_name}, which is not a scan port")
                if len(parameter["data"]) != self.shift:
                    self.fail(statement, f"{parameter_name} has {len(parameter['data'])} characters, "
                                         f"the shift count is {self.shift}")
                parameter["shifted"] = True
            # only the first load_unload has no unload and only the last no load
            wanted = ([chain["scan_in"] for chain in self.chains] if label != "end" else []) + \
                     ([chain["scan_out"] for chain in self.chains] if pattern > 0 or label == "end" else [])
            missing = [port for port in wanted if port not in parameters]
            if missing:
                self.fail(statement, f"load_unload in {label} passes no data for {' '.join(missing)}")
            for chain in self.chains:
                tail = parameters.get(chain["scan_out"], {"data": ""})["data"][chain["length"]:]
                if tail.strip("X"):
                    self.program.notes.append(f"{self.program.where(statement)}: {chain['scan_out']} compares "
                                              f"{len(tail.replace('X', ''))} bits past the length of its chain")
            self.calls[label] = ["load_unload"]
            return
        if name in CAPTURES:
            if label == "end" or pattern == 0 or self.calls.get(label) != ["load_unload"]:
                self.fail(statement, f"{name} in {label} after {self.calls.get(label)}")
            self.calls[label].append(name)
            for parameter_name, parameter in parameters.items():
                members = self.program.members(parameter_name, statement)
                if len(parameter["data"]) != len(members):
                    self.fail(statement, f"{parameter_name} has {len(parameter['data'])} characters "
                                         f"for {len(members)} signals")
            return
        self.fail(statement, f"call of procedure {name} not read")


# ----------------------------------------------------------------------------
# Cycle stream
# ----------------------------------------------------------------------------
# Lines of the stream that the bench reads:
#   C <pattern> <compare> <label> <procedure>   a call, its strobes belong to
#                                               <pattern> and count if 1
#   T                                           first cycle of a Shift
#   V <inputs> <outputs>                        one cycle
#   s <scan_in> <scan_out>                      one cycle, only scan ports new
#   F <fault> <text>                            fault to inject, 0 for none
#   O                                           the fault taken out for a while
#   N                                           the fault put back in
#   H <text>                                    heading of the fault table
#   E                                           end of a fault section
#   Z                                           end of the stream
class Stream:
    def __init__(self, expander, path):
        self.expander   = expander
        self.output     = open(path, "w")
        self.width      = len(expander.inputs)
        self.position   = expander.index
        self.scan_in    = [self.position[f"scan_in[{bit}]"] for bit in range(8)]
        self.scan_out   = [self.position[f"scan_out[{bit}]"] for bit in range(8)]
        self.scan       = set(self.scan_in + self.scan_out)
        self.others     = [index for index in range(len(expander.names)) if index not in self.scan]
        self.counts     = {"cycles": 0, "strobes": 0, "pulses": 0}
        self.violations = []
        self.previous   = None
        self.shifting   = False

    def write(self, text):
        self.output.write(text + "\n")

    def call(self, call, compare, pattern=None):
        label   = (call["label"] or "-").replace(" ", "_")
        pattern = call["pattern"] if pattern is None else pattern
        self.write(f"C {pattern} {int(compare)} {label} {call['procedure']}")
        self.shifting = False

    # changed holds the signals that differ from the cycle before, or is None
    # where the lines are compared here
    def cycle(self, line, in_shift, compare, changed=None):
        if in_shift and not self.shifting:
            self.write("T")
        self.shifting = in_shift
        self.counts["cycles"] += 1
        if compare:
            self.counts["strobes"] += len(line) - self.width - line.count("X", self.width)
        previous = self.previous
        if changed is None and previous is not None:
            changed = [index for index in self.others if line[index] != previous[index]]
        if previous is not None and self.scan.issuperset(changed):
            scan_in  = "".join(line[index] for index in self.scan_in)
            scan_out = "".join(line[index] for index in self.scan_out)
            self.write(f"s {scan_in} {scan_out}")
        else:
            self.write(f"V {line[:self.width]} {line[self.width:]}")
        self.previous = line

    def close(self):
        self.write("Z")
        self.output.close()

    # The test setup of the request, on every cycle
    def check_setup(self, line, call):
        position = self.position
        where    = f"{call['label'] or 'setup'} {call['procedure']}"
        pulsed   = [clock for clock in CLOCKS if line[position[clock]] == "P"]
        reset    = call["label"] is None and not pulsed
        problems = [f"{signal} is {line[position[signal]]}" for signal, value in HELD.items()
                    if line[position[signal]] != value and not (reset and signal in RESETS and line[position[signal]] == "0")]
        problems += [f"{clock} is {line[position[clock]]}" for clock in CLOCKS if line[position[clock]] not in "0P"]
        scan_en  = line[position["scan_en"]]
        if pulsed:
            self.counts["pulses"] += 1
            if call["procedure"] == "load_unload":
                if scan_en != "1" or len(pulsed) != len(CLOCKS) or not call["in_shift"]:
                    problems.append(f"shift with scan_en {scan_en} and {' '.join(pulsed)}")
            elif call["procedure"] in CAPTURES:
                if scan_en != "0" or pulsed != [CAPTURES[call["procedure"]]]:
                    problems.append(f"capture with scan_en {scan_en} and {' '.join(pulsed)}")
            else:
                problems.append(f"clock pulse in {call['procedure']}")
        for problem in problems:
            self.violations.append(f"{where}: {problem}")


# Expansion of the whole pattern block into the stream of the good run. The
# cycles of the labels in keep are also returned, call by call, as
# (call, [(line, in_shift), ...]).
def write_stream(program, chains, path, keep=()):
    expander = Expander(program, chains)
    stream   = Stream(expander, path)
    sections = {}
    current  = [None]

    def emit(line, changed, call):
        if current[0] is not call:
            current[0] = call
            stream.call(call, True)
            if call["label"] in keep:
                sections.setdefault(call["label"], []).append((call, []))
        stream.check_setup(line, call)
        stream.cycle(line, call["in_shift"], True, changed)
        if call["label"] in keep:
            sections[call["label"]][-1][1].append((line, call["in_shift"]))

    expander.run(emit)
    stream.close()
    return expander, stream, sections


# ----------------------------------------------------------------------------
# Generated SystemVerilog
# ----------------------------------------------------------------------------
def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def sv_list(values):
    return "'{" + ", ".join(values) + "}"


def port_map(names, vector):
    ports = {}
    for index, name in enumerate(names):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            ports.setdefault(match.group(1), {})[int(match.group(2))] = index
        elif re.fullmatch(r"\w+", name):
            ports[name] = index
        else:
            raise StilError(f"signal {name} is not a port name that the bench can connect")
    connections = []
    for port, where in ports.items():
        if isinstance(where, int):
            connections.append(f"    .{port} ({vector}[{where}])")
        else:
            bits = [f"{vector}[{where[bit]}]" for bit in sorted(where, reverse=True)]
            connections.append(f"    .{port} ({{{', '.join(bits)}}})")
    return connections


# Package with the signals, the cycle and the chains, the module that holds
# the cell names, and the block with its ports on two vectors
def write_package(expander, chains, timing, stream, path):
    inputs  = expander.inputs
    outputs = expander.outputs
    width   = max(chain["length"] for chain in chains)
    chain_of_output = [-1] * len(outputs)
    for number, chain in enumerate(chains):
        chain_of_output[outputs.index(chain["scan_out"])] = number

    lines = [f"// Pattern simulation of {expander.program.path}",
             "package patterns_sim_stil;",
             f"  localparam int    INPUTS  = {len(inputs)};",
             f"  localparam int    OUTPUTS = {len(outputs)};",
             f"  localparam int    CHAINS  = {len(chains)};",
             f"  localparam int    CELLS   = {width};",
             f"  localparam real   PERIOD  = {timing['period']};",
             f"  localparam real   APPLY   = {timing['apply']};",
             f"  localparam real   STROBE  = {timing['strobe']};",
             f"  localparam real   RISE    = {timing['rise']};",
             f"  localparam real   FALL    = {timing['fall']};",
             f"  localparam string STREAM  = {sv_string(stream)};",
             "",
             f"  localparam string output_name [OUTPUTS] = {sv_list(sv_string(name) for name in outputs)};",
             f"  localparam int    scan_in_at  [8]       = "
             f"{sv_list(str(inputs.index(f'scan_in[{bit}]')) for bit in range(8))};",
             f"  localparam int    scan_out_at [8]       = "
             f"{sv_list(str(outputs.index(f'scan_out[{bit}]')) for bit in range(8))};",
             f"  localparam int    chain_of    [OUTPUTS] = {sv_list(str(chain) for chain in chain_of_output)};",
             f"  localparam int    chain_length[CHAINS]  = {sv_list(str(chain['length']) for chain in chains)};",
             "endpackage",
             "",
             "module patterns_sim_cells;",
             "  import patterns_sim_stil::*;",
             "",
             "  string name [CHAINS][CELLS];",
             "",
             "  initial begin"]
    for number, chain in enumerate(chains):
        for index, flop in enumerate(chain["flops"]):
            lines.append(f"    name[{number}][{index}] = {sv_string(flop['instance'])};")
    lines += ["  end",
              "endmodule",
              "",
              "module patterns_sim_block (",
              "  input  logic [patterns_sim_stil::INPUTS-1:0]  drive,",
              "  output wire  [patterns_sim_stil::OUTPUTS-1:0] sense",
              ");",
              f"  {TOP} dut ("]
    lines += [",\n".join(port_map(inputs, "drive") + port_map(outputs, "sense")), "  );", "endmodule"]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Reading and checking
# ----------------------------------------------------------------------------
def load_program(arguments):
    program = Program(arguments.stil)
    program.check_timing()
    chains  = check_program(program, arguments.view, arguments.netlist)
    return program, chains


# Leading patterns with a load_unload and no capture
def chain_tests(program):
    calls = {}
    label = None
    for statement in program.pattern:
        label = statement.label or label
        if statement.keyword == "Call" and label and re.fullmatch(r"pattern \d+", label):
            calls.setdefault(int(label.split()[1]), []).append(statement.atoms[1])
    count = 0
    while calls.get(count) == ["load_unload"]:
        count += 1
    return count


def pattern_count(program):
    return sum(1 for statement in program.pattern
               if statement.label and re.fullmatch(r"pattern \d+", statement.label))


def check_setup(stream):
    for violation in stream.violations[:10]:
        print(f"FAIL test setup, {violation}")
    if stream.violations:
        raise StilError(f"{len(stream.violations)} cycles break the test setup")


def summary(program, expander, stream):
    timing = program.timing
    print(f"STIL {program.path}: {len(program.order)} signals, {len(program.chains)} chains, "
          f"{len(program.tables)} waveform tables, {timing['period']:g} ns cycle with inputs at "
          f"{timing['apply']:g} ns, strobe at {timing['strobe']:g} ns, clock pulse {timing['rise']:g} "
          f"to {timing['fall']:g} ns")
    print(f"STIL {program.path}: {len(expander.labels)} patterns, {stream.counts['cycles']} cycles, "
          f"{stream.counts['pulses']} with a clock pulse, {stream.counts['strobes']} unmasked strobes")
    for note in program.notes[:8]:
        print(f"note: {note}")
    if len(program.notes) > 8:
        print(f"note: {len(program.notes) - 8} more notes")


def command_bench(arguments):
    program, chains = load_program(arguments)
    os.makedirs(arguments.output, exist_ok=True)
    stream_path = os.path.join(arguments.output, "patterns.stream")
    expander, stream, _ = write_stream(program, chains, stream_path)
    check_setup(stream)
    write_package(expander, chains, program.timing, stream_path,
                  os.path.join(arguments.output, "patterns_sim_stil.sv"))
    summary(program, expander, stream)
    return 0


# ----------------------------------------------------------------------------
# Fault list and draw
# ----------------------------------------------------------------------------
CLASSES = ("DT", "RE", "TI", "MB", "UD", "BT", "SP")
SPLIT_KIND = "split into cases"


def read_faults(path, patterns):
    faults = []
    counts = dict.fromkeys(CLASSES, 0)
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split()
            where  = f"{path}:{number}"
            if len(fields) != 6 or fields[0] not in CLASSES or fields[4] not in ("0", "1"):
                raise StilError(f"{where}: fault line not read: {line.strip()}")
            kind, pattern, instance, pin, value, cell = fields
            if kind == "DT":
                if not pattern.isdigit() or int(pattern) >= patterns:
                    raise StilError(f"{where}: detecting pattern {pattern} is not one of the {patterns} patterns")
                pattern = int(pattern)
            elif pattern != "-":
                raise StilError(f"{where}: class {kind} with pattern {pattern}")
            counts[kind] += 1
            faults.append({"class": kind, "pattern": pattern, "instance": instance, "pin": pin,
                           "value": value, "cell": cell})
    if not faults:
        raise StilError(f"{path}: no faults")
    return faults, counts


# The unit of a cell is the first component of its name. A cell whose name
# has none, as most gates of synthesis, takes the unit of the nearest named
# cells that it feeds, "(shared)" where those are of several units (clock,
# reset and scan enable trees), and "(ports)" where it feeds outputs alone.
def units_of(netlist, models):
    netlist.build_drivers(read_cell_outputs(models))
    units    = {}
    frontier = []
    for instance in netlist.instances:
        name = instance.name.lstrip("\\")
        if "." in name:
            units[instance.name] = name.split(".")[0]
            frontier.append(instance)
    while frontier:
        reached = {}
        for instance in frontier:
            for bits in instance.pins.values():
                for bit in bits:
                    found = netlist.driver(bit)
                    if isinstance(found[0], Instance) and found[0].name not in units:
                        reached.setdefault(found[0].name, (found[0], set()))[1].add(units[instance.name])
        frontier = []
        for name, (instance, reaching) in reached.items():
            units[name] = reaching.pop() if len(reaching) == 1 else "(shared)"
            frontier.append(instance)
    return {instance.name.lstrip("\\"): units.get(instance.name, "(ports)") for instance in netlist.instances}


# Round robin over the units, and within a unit the cell type drawn least so
# far, so that the draw covers both
def draw_from(faults, count, generator):
    strata = {}
    for fault in faults:
        strata.setdefault(fault["unit"], {}).setdefault(fault["cell"], []).append(fault)
    for unit in strata.values():
        for members in unit.values():
            generator.shuffle(members)
    units = sorted(strata)
    generator.shuffle(units)
    drawn   = []
    by_cell = {}
    while len(drawn) < count and any(members for unit in strata.values() for members in unit.values()):
        for unit in units:
            cells = [cell for cell, members in strata[unit].items() if members]
            if not cells or len(drawn) >= count:
                continue
            least = min(by_cell.get(cell, 0) for cell in cells)
            cell  = generator.choice(sorted(cell for cell in cells if by_cell.get(cell, 0) == least))
            drawn.append(strata[unit][cell].pop())
            by_cell[cell] = by_cell.get(cell, 0) + 1
    return drawn


# Each kind with a quota is drawn first, in turn, and the rest of the count
# from every detected fault not yet drawn. A quota that can't be filled fails.
def draw(faults, count, seed, quotas):
    generator = random.Random(seed)
    drawn     = []
    taken     = set()
    for kind, member, wanted in quotas + [("other", None, count)]:
        pool   = [fault for fault in faults if fault["class"] == "DT" and id(fault) not in taken
                  and (member is None or member(fault))]
        picked = draw_from(pool, min(wanted, count - len(drawn)), generator)
        if member is not None and len(picked) < wanted:
            raise StilError(f"only {len(picked)} detected faults {kind} to draw, {wanted} wanted")
        for fault in picked:
            fault["kind"] = kind
            taken.add(id(fault))
        drawn += picked
    return drawn


# Synthesis names its cells alike in every layout of the same netlist, and
# the layout steps name theirs by count (rebuffer, hold and the like), so
# only a synthesized cell of the list is the cell that release 1.3 classed.
SYNTHESIZED = re.compile(r"_\d+_|u_\S+")


def read_blocked(path):
    blocked = set()
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[2] not in ("0", "1"):
                raise StilError(f"{path}:{number}: blocked fault line not read: {line.strip()}")
            if SYNTHESIZED.fullmatch(fields[0].lstrip("\\")):
                blocked.add(tuple(fields))
    if not blocked:
        raise StilError(f"{path}: no blocked faults of synthesized cells")
    return blocked


# Faults that the chain test shows only with the start values of the cells
# split into cases. The list may be empty; a quota then can't be filled.
def read_split(path):
    split = set()
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[2] not in ("0", "1"):
                raise StilError(f"{path}:{number}: split fault line not read: {line.strip()}")
            split.add(tuple(fields))
    return split


# ----------------------------------------------------------------------------
# Faulty netlist
# ----------------------------------------------------------------------------
# Every drawn fault gets a mux at its pin in a copy of the netlist, selected
# by fault_live of the bench (fault_select, or 0 while the fault is out). A force on a cell input would move the whole
# net in the simulator, so an input pin is cut off its net and fed by the
# mux, and the other loads keep the good value. An output pin fault sits
# between the pin and the net it drives.
def write_faulty_netlist(netlist, drawn, models, path):
    outputs = read_cell_outputs(models)
    by_name = {instance.name.lstrip("\\"): instance for instance in netlist.instances}
    by_pin  = {}
    for number, fault in enumerate(drawn, 1):
        instance = by_name.get(fault["instance"])
        where    = f"fault {number} ({fault['instance']} {fault['pin']})"
        if instance is None:
            raise StilError(f"{where}: no such instance in {netlist.path}")
        if instance.cell != fault["cell"]:
            raise StilError(f"{where}: the instance is a {instance.cell}, the fault list says {fault['cell']}")
        if len(instance.pins.get(fault["pin"], [])) != 1:
            raise StilError(f"{where}: the pin is not connected to one net")
        by_pin.setdefault((instance, fault["pin"]), []).append((number, fault["value"]))

    edits = []
    added = [" // injected faults"]
    for (instance, pin), faults in by_pin.items():
        text    = netlist.text[instance.start:instance.end]
        matches = list(re.finditer(rf"\.{pin}\s*\(([^()]*)\)", text))
        if len(matches) != 1:
            raise StilError(f"pin {pin} of {instance.name} found {len(matches)} times")
        net  = matches[0].group(1).strip()
        pins = f"fault_{faults[0][0]}_pin"
        added.append(f" wire {pins};")
        # an escaped name ends at a space, so one is kept before every ';'
        if pin in outputs[instance.cell]:
            source = pins
            for position, (number, value) in enumerate(faults):
                target = net if position == len(faults) - 1 else f"fault_{number}_net"
                if target != net:
                    added.append(f" wire {target};")
                added.append(f" assign {target} = (patterns_sim_tb.fault_live == {number}) ? 1'b{value} : {source} ;")
                source = target
        else:
            source = net
            for position, (number, value) in enumerate(faults):
                target = pins if position == len(faults) - 1 else f"fault_{number}_net"
                if target != pins:
                    added.append(f" wire {target};")
                added.append(f" assign {target} = (patterns_sim_tb.fault_live == {number}) ? 1'b{value} : {source} ;")
                source = target
        edits.append((instance.start + matches[0].start(1), instance.start + matches[0].end(1), pins))

    # declarations go before the first instance, where every net is declared
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    first = netlist.instances[0].start
    text  = text[:first] + "\n".join(added) + "\n\n " + text[first:]
    with open(path, "w") as output:
        output.write(text)


# Stream of the fault runs. Each drawn fault gets the test setup and its
# pattern alone: the load, with no compare because the chains hold no
# response, the capture, and the unload. Each of those patterns is run once
# without a fault first, on the same faulty netlist.
#
# A fault that the chain test shows only with the start values split into
# cases is run 'starts' times, each from a start state of its own. With the
# fault out, every chain is loaded with random bits through the load of
# pattern 0, with no compare; the fault is then put back, and the test setup
# and the chain tests follow. The bench counts only known mismatches (0
# against 1) in every fault run, and the claim is that every start state
# gives one.
def write_fault_stream(program, chains, drawn, path, scratch, seed=1, starts=0):
    patterns = sorted({fault["pattern"] for fault in drawn})
    last     = pattern_count(program) - 1
    leading  = chain_tests(program)
    keep     = {None} | {f"pattern {number}" for number in patterns} | {f"pattern {number}" for number in range(leading)}
    keep    |= {f"pattern {number + 1}" if number < last else "end" for number in patterns}
    expander, stream, sections = write_stream(program, chains, scratch, keep)
    check_setup(stream)
    if None not in sections:
        raise StilError(f"{program.path}: no test setup before pattern 0")
    stream = Stream(expander, path)

    def write_call(call, lines, pattern, compare):
        stream.call(call, compare, pattern)
        for line, in_shift in lines:
            stream.cycle(line, in_shift, compare)

    load = [(call, lines) for call, lines in sections["pattern 0"] if call["procedure"] == "load_unload"]
    if not load:
        raise StilError(f"{program.path}: pattern 0 has no load_unload")
    generator = random.Random(seed)
    inputs    = len(expander.inputs)
    scan_in   = set(stream.scan_in)

    def scramble():
        call, lines = load[0]
        stream.call(call, False, -1)
        for line, in_shift in lines:
            if in_shift:
                line = "".join(generator.choice("01") if index in scan_in else char
                               for index, char in enumerate(line[:inputs])) + "X" * (len(line) - inputs)
            stream.cycle(line, in_shift, False)

    # A chain test starts from the state that the chain tests before it leave.
    def write_pattern(number):
        for call, lines in sections[None]:
            write_call(call, lines, -1, False)
        for before in range(number if number < leading else 0):
            for call, lines in sections[f"pattern {before}"]:
                write_call(call, lines, before, False)
        for call, lines in sections[f"pattern {number}"]:
            write_call(call, lines, number, call["procedure"] != "load_unload")
        following = f"pattern {number + 1}" if number < last else "end"
        unloads   = [(call, lines) for call, lines in sections[following] if call["procedure"] == "load_unload"]
        if not unloads:
            raise StilError(f"{program.path}: {following} has no load_unload that unloads pattern {number}")
        write_call(*unloads[0], number, True)

    for number in patterns:
        stream.write(f"F 0 pattern {number:<5}")
        write_pattern(number)
        stream.write("E")
    width = max(len(fault["instance"]) for fault in drawn)
    labels = {"blocked in release 1.3": "MB-1.3", "on a test point": "test-point", SPLIT_KIND: "split"}
    stream.write(f"H {'fault':10} {'instance':{width}} {'pin':7} {'sa':3}{'cell':18} {'pattern':>7} {'kind':10} "
                 f"{'mismatches':>17} {'known':>6}  first mismatching strobe")
    for index, fault in enumerate(drawn, 1):
        runs = starts if fault.get("kind") == SPLIT_KIND else 1
        for run in range(runs):
            start = f" start {run + 1}" if fault.get("kind") == SPLIT_KIND else ""
            stream.write(f"F {index} {fault['instance']:{width}} {fault['pin']:7} {fault['value']}  "
                         f"{fault['cell']:18} {fault['pattern']:7} {labels.get(fault.get('kind'), '-'):10}{start}")
            if fault.get("kind") == SPLIT_KIND:
                stream.write("O")
                scramble()
                stream.write("N")
            write_pattern(fault["pattern"])
            stream.write("E")
    stream.close()
    return expander, patterns


def command_faults(arguments):
    program, chains = load_program(arguments)
    os.makedirs(arguments.output, exist_ok=True)
    faults, counts = read_faults(arguments.faults, pattern_count(program))
    print(f"fault list {arguments.faults}: {sum(counts.values())} faults, "
          + ", ".join(f"{kind} {counts[kind]}" for kind in CLASSES))
    netlist = Netlist(arguments.netlist)
    units   = units_of(netlist, arguments.models)
    cells   = {instance.name.lstrip("\\"): instance.cell for instance in netlist.instances}
    for fault in faults:
        if cells.get(fault["instance"]) != fault["cell"]:
            raise StilError(f"{arguments.faults}: {fault['cell']} {fault['instance']} is "
                            f"{cells.get(fault['instance'], 'not an instance')} in {arguments.netlist}")
        fault["unit"] = units[fault["instance"]]
    blocked = read_blocked(arguments.blocked)
    split   = read_split(arguments.split)
    if arguments.split_count > 0 and arguments.split_starts < 1:
        raise StilError(f"{arguments.split_count} faults split into cases to draw with {arguments.split_starts} start states")
    quotas  = [(SPLIT_KIND, lambda fault: (fault["instance"], fault["pin"], fault["value"]) in split,
                arguments.split_count),
               ("blocked in release 1.3", lambda fault: (fault["instance"], fault["pin"], fault["value"]) in blocked,
                arguments.blocked_count),
               ("on a test point", lambda fault: fault["instance"].startswith("test_point_"), arguments.test_point_count)]
    drawn = draw(faults, arguments.count, arguments.seed, quotas)
    if len(drawn) < arguments.count:
        raise StilError(f"only {len(drawn)} detected faults to draw, {arguments.count} wanted")

    write_faulty_netlist(netlist, drawn, arguments.models, os.path.join(arguments.output, "faulty.v"))
    stream_path = os.path.join(arguments.output, "faults.stream")
    scratch     = os.path.join(arguments.output, "good.stream")
    expander, patterns = write_fault_stream(program, chains, drawn, stream_path, scratch, arguments.seed,
                                            arguments.split_starts)
    os.remove(scratch)
    write_package(expander, chains, program.timing, stream_path,
                  os.path.join(arguments.output, "patterns_sim_stil.sv"))

    drawn_units = sorted({fault["unit"] for fault in drawn})
    drawn_cells = sorted({fault["cell"] for fault in drawn})
    outputs = read_cell_outputs(arguments.models)
    kinds   = {}
    for fault in drawn:
        kinds[fault["kind"]] = kinds.get(fault["kind"], 0) + 1
    on_outputs = sum(1 for fault in drawn if fault["pin"] in outputs.get(fault["cell"], ()))
    print(f"draw of {len(drawn)} detected faults with seed {arguments.seed}: {len(drawn_units)} units, "
          f"{len(drawn_cells)} cell types, {len(patterns)} patterns, {len(drawn) - on_outputs} on input pins and "
          f"{on_outputs} on output pins")
    print("draw by kind: " + ", ".join(f"{kinds.get(kind, 0)} {kind}" for kind, _, _ in quotas + [("other", None, 0)]))
    width = max(len(fault["instance"]) for fault in drawn)
    print(f"{'fault':>5}  {'instance':{width}}  {'pin':7} {'sa':2}  {'cell':18} {'unit':18} {'pattern':>7}  kind")
    for index, fault in enumerate(drawn, 1):
        print(f"{index:5}  {fault['instance']:{width}}  {fault['pin']:7} {fault['value']:2}  "
              f"{fault['cell']:18} {fault['unit']:18} {fault['pattern']:7}  {fault['kind']}")
    return 0


# ----------------------------------------------------------------------------
# Flipped STIL
# ----------------------------------------------------------------------------
# Copy of the STIL with one unmasked expected bit of an unload inverted
def command_flip(arguments):
    program, chains = load_program(arguments)
    candidates = []
    label      = None
    for statement in program.pattern:
        label = statement.label or label
        if statement.keyword != "Call" or statement.atoms[1:] != ["load_unload"] or label == "pattern 0":
            continue
        pattern = int(label.split()[1]) - 1 if label != "end" else pattern_count(program) - 1
        for inner in statement.block or []:
            port = inner.atoms[0] if len(inner.atoms) == 1 else None
            if program.signals.get(port) != "Out" or inner.value is None:
                continue
            data, offsets = vector_data(inner.value, inner.offset, program.where(inner))
            for shift, (char, offset) in enumerate(zip(data, offsets)):
                if char in "LH" and offset >= 0:
                    candidates.append((pattern, port, shift, char, offset))
    if not candidates:
        raise StilError(f"{arguments.stil}: no unmasked unload bit to flip")

    pattern, port, shift, char, offset = random.Random(arguments.seed).choice(candidates)
    text    = open(arguments.stil).read()
    flipped = "L" if char == "H" else "H"
    with open(arguments.output, "w") as output:
        output.write(text[:offset] + flipped + text[offset + 1:])
    chain = next(chain for chain in chains if chain["scan_out"] == port)
    cell  = chain["flops"][chain["length"] - 1 - shift]["instance"]
    print(f"flipped: pattern {pattern} load_unload shift {shift} {port} {cell}, {char} to {flipped}")
    return 0


def main():
    parser   = argparse.ArgumentParser(description="STIL reader and bench writer of the pattern simulation")
    commands = parser.add_subparsers(dest="command", required=True)

    def command(name, text):
        parser = commands.add_parser(name, help=text)
        parser.add_argument("stil")
        parser.add_argument("--view", required=True)
        parser.add_argument("--netlist", required=True)
        return parser

    bench = command("bench", "read the STIL and write the good run")
    bench.add_argument("--output", required=True)

    faults = command("faults", "draw detected faults and write their runs")
    faults.add_argument("--faults", required=True)
    faults.add_argument("--models", nargs="+", required=True)
    faults.add_argument("--seed", type=int, required=True)
    faults.add_argument("--count", type=int, required=True)
    faults.add_argument("--blocked", required=True)
    faults.add_argument("--blocked-count", type=int, required=True)
    faults.add_argument("--test-point-count", type=int, required=True)
    faults.add_argument("--split", required=True)
    faults.add_argument("--split-count", type=int, required=True)
    faults.add_argument("--split-starts", type=int, required=True)
    faults.add_argument("--output", required=True)

    flip = command("flip", "copy of the STIL with one expected unload bit inverted")
    flip.add_argument("--seed", type=int, required=True)
    flip.add_argument("--output", required=True)

    arguments = parser.parse_args()
    handlers  = {"bench": command_bench, "faults": command_faults, "flip": command_flip}
    try:
        return handlers[arguments.command](arguments)
    except (StilError, NetlistError, ViewError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
