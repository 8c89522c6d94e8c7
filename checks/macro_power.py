#!/usr/bin/env python3
# ============================================================================
# macro_power.py : SRAM power from pin activity, two ways
# ============================================================================
import argparse
import re
import sys

# The kit's SRAM models state clock-pin energy under conditions of the
# enables of one port, such as "A_MEN & !A_WEN & A_REN". A timer that knows
# only each pin's duty takes the enables as independent, so a read counts
# with the product of the MEN and REN duties although REN is never high
# without MEN. The design specification's pin rules (REN and WEN only with
# MEN, never together) make the joint duties exact, which the second sum
# uses. Both sums are printed, and the first must equal sign-off's macro
# power, which shows that this is how that figure was made.

AGREEMENT = 0.01


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    text = re.sub(r"\[(\d+):(\d+)\]", r"[\1..\2]", text)
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_groups(items, position=0):
    groups = []
    attributes = {}
    while position < len(items):
        item = items[position]
        if item == "}":
            return groups, attributes, position + 1
        if position + 1 < len(items) and items[position + 1] == "(":
            close = items.index(")", position)
            arguments = [word.strip('"') for word in items[position + 2:close] if word != ","]
            if close + 1 < len(items) and items[close + 1] == "{":
                children, values, position = parse_groups(items, close + 2)
                groups.append((item, arguments, children, values))
            else:
                attributes.setdefault(item, []).append(arguments)
                position = close + 1
                if position < len(items) and items[position] == ";":
                    position += 1
            continue
        if position + 1 < len(items) and items[position + 1] == ":":
            # one value, and a semicolon that the kit's files sometimes leave out
            attributes[item] = items[position + 2].strip('"')
            position += 3
            if position < len(items) and items[position] == ";":
                position += 1
            continue
        position += 1
    return groups, attributes, position


def energy(children, kind):
    for name, _, _, values in children:
        if name == kind:
            numbers = [float(number) for row in values.get("values", []) for word in row
                       for number in word.replace('"', "").split(",") if number.strip()]
            if not numbers:
                raise CannotRun(f"an empty {kind} table")
            return sum(numbers) / len(numbers), len(numbers) > 1
    return 0.0, False


def pin_names(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\.\.(\d+)\]", name)
    if not match:
        return [name]
    high, low = int(match.group(2)), int(match.group(3))
    return [f"{match.group(1)}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]


def read_liberty(path):
    with open(path) as stream:
        groups, _, _ = parse_groups(tokens(stream.read()))
    cells = {}
    tables = 0

    def walk(children, cell):
        nonlocal tables
        for name, arguments, inner, values in children:
            if name == "cell":
                cells[arguments[0]] = {"pins": [], "leakage_nw": float(values.get("cell_leakage_power", 0.0))}
                walk(inner, arguments[0])
            elif name in ("bus", "bundle"):
                walk(inner, cell)
            elif name == "pin" and cell:
                for group, _, power, condition in inner:
                    if group != "internal_power":
                        continue
                    rise, table_rise = energy(power, "rise_power")
                    fall, table_fall = energy(power, "fall_power")
                    tables += table_rise + table_fall
                    for pin in pin_names(arguments[0]):
                        cells[cell]["pins"].append((pin, condition.get("when", ""), rise, fall))
            else:
                walk(inner, cell)

    walk(groups, None)
    return cells, tables


# ----------------------------------------------------------------------------
# Activity and conditions
# ----------------------------------------------------------------------------
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise CannotRun(f"{path} holds no activity")
    return activity


def read_instances(path):
    instances = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise CannotRun(f"{path} is not an instance power table")
        total = header.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            instances[fields[0]] = (fields[1], float(fields[total]))
    return instances


def independent_probability(text, duty):
    if not text:
        return 1.0
    expression = text.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    return evaluate(expression, {name: duty(name) for name in names})


def evaluate(expression, values):
    words = re.findall(r"\(|\)|not|and|or|[A-Za-z_]\w*", expression)
    position = 0

    def disjunction():
        nonlocal position
        value = conjunction()
        while position < len(words) and words[position] == "or":
            position += 1
            other = conjunction()
            value = 1.0 - (1.0 - value) * (1.0 - other)
        return value

    def conjunction():
        nonlocal position
        value = negation()
        while position < len(words) and words[position] == "and":
            position += 1
            value *= negation()
        return value

    def negation():
        nonlocal position
        if words[position] == "not":
            position += 1
            return 1.0 - negation()
        if words[position] == "(":
            position += 1
            value = disjunction()
            position += 1
            return value
        position += 1
        return values[words[position - 1]]

    result = disjunction()
    if position != len(words):
        raise CannotRun(f"condition '{expression}' not understood")
    return result


def joint_probability(text, duty):
    """Probability under the port rules: REN and WEN only with MEN, never both."""
    if not text:
        return 1.0
    names = set(re.findall(r"[A-Za-z_]\w*", text))
    ports = {name.split("_", 1)[0] for name in names if re.fullmatch(r"[AB]_(MEN|REN|WEN)", name)}
    others = [name for name in names if not re.fullmatch(r"[AB]_(MEN|REN|WEN)", name)]
    if len(ports) != 1 or others:
        return None
    port = ports.pop()
    enable, read, write = (duty(f"{port}_{pin}") for pin in ("MEN", "REN", "WEN"))
    states = {
        (False, False, False): 1.0 - enable,
        (True, False, False): max(0.0, enable - read - write),
        (True, True, False): read,
        (True, False, True): write,
    }
    total = 0.0
    for (men, ren, wen), probability in states.items():
        values = {f"{port}_MEN": float(men), f"{port}_REN": float(ren), f"{port}_WEN": float(wen)}
        expression = text.replace("!", " not ").replace("&", " and ").replace("|", " or ")
        total += probability * evaluate(expression, values)
    return total


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_folder", help="a sign-off run's folder with power/ and activity/")
    parser.add_argument("--report", required=True)
    parser.add_argument("--joint-instances", help="writes the power table with each macro at its joint figure")
    arguments = parser.parse_args()

    folder = arguments.signoff_folder.rstrip("/")
    lines = []
    try:
        import glob
        import json
        libraries = sorted(glob.glob(f"{folder}/power/macro*.lib"))
        if not libraries:
            raise CannotRun(f"no macro Liberty in {folder}/power")
        cells = {}
        tables = 0
        for library in libraries:
            found, count = read_liberty(library)
            cells.update(found)
            tables += count
        activity = read_activity(f"{folder}/activity/activity.tcl")
        instances = read_instances(f"{folder}/power/instances.tsv")
        with open(f"{folder}/report.json") as stream:
            figures = json.load(stream).get("figures", {})
        if "macro_power_mw" not in figures:
            raise CannotRun(f"{folder}/report.json has no macro_power_mw")
        signoff_macro = figures["macro_power_mw"]

        macros = sorted((name, cell) for name, (cell, _) in instances.items() if cell in cells)
        if not macros:
            raise CannotRun("no macro instance in the power table")
        lines.append(f"Macro power of {folder}, {len(macros)} macros, typical Liberty")
        lines.append(f"{'instance':52} {'cell':34} {'timer mW':>9} {'independent':>11} {'joint':>8} "
                     f"{'clock pin':>9} {'joint clock':>11}")
        joint_of = {}
        sums = {"timer": 0.0, "independent": 0.0, "joint": 0.0, "clock": 0.0, "joint_clock": 0.0, "leakage": 0.0}
        for instance, cell in macros:
            def duty(pin):
                key = f"{instance}.{pin}"
                if key not in activity:
                    raise CannotRun(f"no activity on {key}")
                return activity[key][1]

            independent = 0.0
            joint = 0.0
            clock = 0.0
            joint_clock = 0.0
            for pin, condition, rise, fall in cells[cell]["pins"]:
                key = f"{instance}.{pin}"
                if key not in activity:
                    continue
                rate = activity[key][0]
                watts = rate * (rise + fall) / 2.0 * 1e-12
                part = watts * independent_probability(condition, duty)
                shared = joint_probability(condition, duty)
                part_joint = watts * shared if shared is not None else part
                independent += part
                joint += part_joint
                if pin.endswith("_CLK") and "BIST" not in pin:
                    clock += part
                    joint_clock += part_joint
            leakage = cells[cell]["leakage_nw"] * 1e-9
            independent += leakage
            joint += leakage
            joint_of[instance] = joint
            timer = instances[instance][1]
            for key, value in (("timer", timer), ("independent", independent), ("joint", joint),
                               ("clock", clock), ("joint_clock", joint_clock), ("leakage", leakage)):
                sums[key] += value
            lines.append(f"{instance:52} {cell:34} {timer * 1e3:9.3f} {independent * 1e3:11.3f} {joint * 1e3:8.3f} "
                         f"{clock * 1e3:9.3f} {joint_clock * 1e3:11.3f}")
        lines.append(f"{'all macros':87} {sums['timer'] * 1e3:9.3f} {sums['independent'] * 1e3:11.3f} "
                     f"{sums['joint'] * 1e3:8.3f} {sums['clock'] * 1e3:9.3f} {sums['joint_clock'] * 1e3:11.3f}")
        lines.append(f"sign-off macro power {signoff_macro:.3f} mW, leakage {sums['leakage'] * 1e3:.3f} mW, "
                     f"{tables} power tables taken at their mean")
        lines.append(f"joint over independent {sums['joint'] / sums['independent']:.4f}, "
                     f"macro power under the pin rules {sums['joint'] * 1e3:.3f} mW")
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        lines.append(f"FAIL macro-power: {error}")
        write(arguments.report, lines)
        return 2

    failures = []
    for label, value in (("timer table", sums["timer"] * 1e3), ("independent sum", sums["independent"] * 1e3)):
        if abs(value - signoff_macro) > AGREEMENT * signoff_macro:
            failures.append(f"the {label} gives {value:.3f} mW against sign-off's {signoff_macro:.3f} mW")
    if failures:
        lines += [f"FAIL macro-power: {failure}" for failure in failures]
        write(arguments.report, lines)
        return 1
    lines.append(f"PASS macro-power: the independent sum equals sign-off's macro power within "
                 f"{AGREEMENT * 100:.0f}%")
    if arguments.joint_instances:
        write_joint(f"{folder}/power/instances.tsv", arguments.joint_instances, joint_of)
        lines.append(f"power table with the joint macro figures in {arguments.joint_instances}")
    write(arguments.report, lines)
    return 0


# The sign-off table with each macro's total replaced by its joint figure,
# the difference booked as internal power, for the grid's own solve.
def write_joint(source, target, joint_of):
    with open(source) as stream, open(target, "w") as output:
        header = stream.readline()
        output.write(header)
        columns = header.rstrip("\n").split("\t")
        internal = columns.index("internal_w")
        total = columns.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in joint_of:
                added = joint_of[fields[0]] - float(fields[total])
                fields[internal] = repr(float(fields[internal]) + added)
                fields[total] = repr(joint_of[fields[0]])
            output.write("\t".join(fields) + "\n")


def write(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
