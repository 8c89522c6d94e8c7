#!/usr/bin/env python3
# ============================================================================
# hot_spots.py : IR hot tiles and clock cells, before and after
# ============================================================================
import argparse
import csv
import sys

SUPPLY_VOLTS = 1.2
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = ("VDD", "VSS")
STEP = "hot-spots"


def cannot_run(message):
    print(f"FAIL {STEP}: {message}")
    sys.exit(2)


def plain_name(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_drops(path, rail):
    # per-pin drops in volts as (instance, x, y, drop)
    pins = []
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            if next(reader, None) != HEADER:
                cannot_run(f"{path} does not start with the header {','.join(HEADER)}")
            for number, row in enumerate(reader, 2):
                if len(row) != len(HEADER):
                    cannot_run(f"{path} line {number} has {len(row)} fields, not {len(HEADER)}")
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    cannot_run(f"{path} line {number} holds a field that is not a number")
                drop = SUPPLY_VOLTS - volts if rail == "VDD" else volts
                if drop < -1e-6 or drop > SUPPLY_VOLTS / 2:
                    cannot_run(f"{path} line {number} is {volts} V, not a {rail} pin of a {SUPPLY_VOLTS} V run")
                pins.append((plain_name(row[0]), x, y, drop))
    except OSError as error:
        cannot_run(f"cannot read {path}: {error.strerror}")
    if not pins:
        cannot_run(f"{path} holds no pin")
    return pins


def read_clock_cells(path):
    cells = {}
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 4 or words[2] not in ("buffer", "inverter", "gate"):
                    cannot_run(f"{path} line {number} is not 'instance master role clock'")
                cells[plain_name(words[0])] = words[1]
    except OSError as error:
        cannot_run(f"cannot read {path}: {error.strerror}")
    if not cells:
        cannot_run(f"{path} lists no clock cell")
    return cells


# ----------------------------------------------------------------------------
# Tiles and clock cells
# ----------------------------------------------------------------------------
def tile_drops(pins, tile_um):
    tiles = {}
    for _, x, y, drop in pins:
        key = (int(x // tile_um), int(y // tile_um))
        if drop > tiles.get(key, -1.0):
            tiles[key] = drop
    return tiles


def clock_drops(pins, cells, path):
    # worst drop and place of each clock cell
    worst = {}
    for name, x, y, drop in pins:
        if name in cells and (name not in worst or drop > worst[name][0]):
            worst[name] = (drop, x, y)
    missing = sorted(set(cells) - set(worst))
    if missing:
        cannot_run(f"{path} has no voltage for {len(missing)} clock cells, first {missing[0]}")
    return worst


def millivolts(volts):
    return f"{1e3 * volts:.2f}"


def percent(volts):
    return f"{100 * volts / SUPPLY_VOLTS:.3f}"


# ----------------------------------------------------------------------------
# Hot spots of one layout
# ----------------------------------------------------------------------------
def find(options):
    cells = read_clock_cells(options.clock_cells)
    report = [f"Hot tiles are the {options.tile_um:g} um tiles whose worst pin drops more than "
              f"{100 * options.share:.0f}% of its rail's worst drop.", ""]
    tile_lines = []
    hot_cells = {}
    rail_tiles = {}
    for rail, path in zip(RAILS, (options.vdd, options.vss)):
        pins = read_drops(path, rail)
        tiles = tile_drops(pins, options.tile_um)
        rail_tiles[rail] = tiles
        worst = max(tiles.values())
        threshold = options.share * worst
        hot = sorted(key for key, drop in tiles.items() if drop > threshold)
        hot_set = set(hot)
        columns = [key[0] for key in hot]
        rows = [key[1] for key in hot]
        report.append(f"{rail}: worst {millivolts(worst)} mV ({percent(worst)}%), threshold "
                      f"{millivolts(threshold)} mV, {len(hot)} hot tiles of {len(tiles)}, within "
                      f"x {min(columns) * options.tile_um:g} to {(max(columns) + 1) * options.tile_um:g} um, "
                      f"y {min(rows) * options.tile_um:g} to {(max(rows) + 1) * options.tile_um:g} um")
        for column, row in hot:
            tile_lines.append(f"{rail} {column * options.tile_um:g} {row * options.tile_um:g} "
                              f"{(column + 1) * options.tile_um:g} {(row + 1) * options.tile_um:g} "
                              f"{millivolts(tiles[(column, row)])}")
        for name, (drop, x, y) in clock_drops(pins, cells, path).items():
            if (int(x // options.tile_um), int(y // options.tile_um)) in hot_set:
                hot_cells.setdefault(name, []).append((rail, drop, x, y))

    report.append("")
    report.append(f"Clock cells in hot tiles: {len(hot_cells)}")
    report.append("")
    report.append(f"{'instance':<56} {'master':<16} {'rail':<4} {'drop (mV)':>9} {'x (um)':>9} {'y (um)':>8}")
    for name in sorted(hot_cells, key=lambda name: -max(entry[1] for entry in hot_cells[name])):
        for rail, drop, x, y in hot_cells[name]:
            report.append(f"{name:<56} {cells[name]:<16} {rail:<4} {millivolts(drop):>9} {x:9.2f} {y:8.2f}")

    with open(options.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    with open(options.tiles, "w") as stream:
        stream.write(f"# rail x0 y0 x1 y1 (um) drop (mV), tiles of {options.tile_um:g} um\n")
        stream.write("\n".join(tile_lines) + "\n")
    with open(options.map, "w") as stream:
        stream.write(f"# x0 y0 x1 y1 (um) VDD and VSS drop (mV), tiles of {options.tile_um:g} um\n")
        for column, row in sorted(set(rail_tiles["VDD"]) | set(rail_tiles["VSS"])):
            drops = [millivolts(rail_tiles[rail].get((column, row), 0.0)) for rail in RAILS]
            stream.write(f"{column * options.tile_um:g} {row * options.tile_um:g} {(column + 1) * options.tile_um:g} "
                         f"{(row + 1) * options.tile_um:g} {drops[0]} {drops[1]}\n")
    print("\n".join(report[:4]))
    print(f"hot-spots: {len(hot_cells)} clock cells in hot tiles, report {options.report}")


# ----------------------------------------------------------------------------
# Goal after the ECO
# ----------------------------------------------------------------------------
# No tile of a rail may stay above the share of that rail's worst drop
# before, and the worst clock cell must drop at least the reduction less.
def judge(options):
    global STEP
    STEP = "ir-goal"
    misses = []
    lines = [f"{'':<28} {'before':>9} {'after':>9} {'bound':>9}"]
    clock_worst = {}
    for stage, paths, cell_path in (("before", options.before, options.clock_cells_before),
                                    ("after", options.after, options.clock_cells_after)):
        cells = read_clock_cells(cell_path)
        for rail, path in zip(RAILS, paths):
            pins = read_drops(path, rail)
            tiles = tile_drops(pins, options.tile_um)
            clock_worst.setdefault(rail, {})[stage] = (max(tiles.values()), tiles,
                                                       max(clock_drops(pins, cells, path).values()))

    for rail in RAILS:
        before, _, _ = clock_worst[rail]["before"]
        after, tiles, _ = clock_worst[rail]["after"]
        bound = options.share * before
        over = sum(1 for drop in tiles.values() if drop > bound)
        lines.append(f"{rail + ' worst tile (mV)':<28} {millivolts(before):>9} {millivolts(after):>9} {millivolts(bound):>9}")
        lines.append(f"{rail + ' tiles over the bound':<28} {'':>9} {over:>9} {0:>9}")
        if over:
            misses.append(f"{over} {rail} tiles above {millivolts(bound)} mV, worst {millivolts(after)} mV")

    before = max(clock_worst[rail]["before"][2][0] for rail in RAILS)
    after = max(clock_worst[rail]["after"][2][0] for rail in RAILS)
    bound = (1 - options.reduction) * before
    lines.append(f"{'worst clock cell (mV)':<28} {millivolts(before):>9} {millivolts(after):>9} {millivolts(bound):>9}")
    if after > bound:
        misses.append(f"worst clock cell {millivolts(after)} mV, above {millivolts(bound)} mV")

    print("\n".join(lines))
    print()
    if misses:
        for miss in misses:
            print(f"FAIL ir-goal: {miss}")
        sys.exit(1)
    print(f"PASS ir-goal: every tile within {100 * options.share:.0f}% of its rail's worst drop before, "
          f"and the worst clock cell {100 * (1 - after / before):.1f}% lower")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-um", type=float, default=10.0)
    parser.add_argument("--share", type=float, default=0.8)
    commands = parser.add_subparsers(dest="command", required=True)

    finder = commands.add_parser("find")
    finder.add_argument("vdd")
    finder.add_argument("vss")
    finder.add_argument("clock_cells")
    finder.add_argument("--report", required=True)
    finder.add_argument("--tiles", required=True)
    finder.add_argument("--map", required=True)

    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--before", nargs=2, required=True, metavar=("VDD", "VSS"))
    judge_parser.add_argument("--after", nargs=2, required=True, metavar=("VDD", "VSS"))
    judge_parser.add_argument("--clock-cells-before", required=True)
    judge_parser.add_argument("--clock-cells-after", required=True)
    judge_parser.add_argument("--reduction", type=float, default=0.2)

    options = parser.parse_args()
    if options.command == "find":
        find(options)
    else:
        judge(options)


if __name__ == "__main__":
    main()
