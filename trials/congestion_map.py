#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : global route congestion near the central taps
# ============================================================================
import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from ir_map import write_png  # noqa: E402

WINDOW_X_UM = 150.0
WINDOW_Y_UM = 150.0
PICTURE_Y_UM = 300.0

# blue where the layer is empty, through green and yellow, to red when
# full, and black over
STOPS = np.array([[0.0, 0, 0, 160], [0.5, 0, 170, 80], [0.85, 240, 220, 0], [1.0, 220, 0, 0]])


def fail(message):
    print(f"FAIL congestion-map: {message}")
    sys.exit(2)


def read_gcells(path):
    try:
        with open(path) as stream:
            lines = [line.split() for line in stream if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0][0] != "layers":
        fail(f"{path} does not name its layers")
    layers = lines[0][1:]
    values = np.array([[float(word) for word in line] for line in lines[1:]])
    if values.shape[1] != 2 + 2 * len(layers):
        fail(f"{path} has {values.shape[1]} columns for {len(layers)} layers")
    xs = np.unique(values[:, 0])
    ys = np.unique(values[:, 1])
    column = np.searchsorted(xs, values[:, 0])
    row = np.searchsorted(ys, values[:, 1])
    grids = {}
    for number, layer in enumerate(layers):
        capacity = np.zeros((len(ys), len(xs)))
        usage = np.zeros((len(ys), len(xs)))
        capacity[row, column] = values[:, 2 + 2 * number]
        usage[row, column] = values[:, 3 + 2 * number]
        grids[layer] = (capacity, usage)
    return layers, xs, ys, grids


def read_taps(path):
    taps = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^sources\.(\w+)\s*=\s*\[(.*)\]\s*$", line)
            if match:
                taps[match.group(1)] = [(float(x), float(y)) for x, y in
                                        re.findall(r'\["\w+",\s*([-0-9.]+),\s*([-0-9.]+)\]', match.group(2))]
    if sorted(taps) != ["VDD", "VSS"] or len(taps["VDD"]) != 5 or len(taps["VSS"]) != 5:
        fail(f"{path} does not give five taps of each rail")
    return taps


def windows(taps):
    # the three central tap pairs, each VDD tap with the VSS tap east of it
    pairs = []
    for (vdd_x, y), (vss_x, _) in list(zip(sorted(taps["VDD"]), sorted(taps["VSS"])))[1:4]:
        pairs.append((vdd_x, vss_x, y))
    return pairs


def measure(xs, ys, grids, layer_names, pair, reach_y):
    vdd_x, vss_x, center_y = pair
    columns = (xs >= vdd_x - WINDOW_X_UM) & (xs < vss_x + WINDOW_X_UM)
    rows = (ys >= center_y - reach_y) & (ys < center_y + reach_y)
    capacity = sum(grids[layer][0] for layer in layer_names)[np.ix_(rows, columns)]
    usage = sum(grids[layer][1] for layer in layer_names)[np.ix_(rows, columns)]
    share = usage / np.maximum(capacity, 1)
    return {
        "share": usage.sum() / capacity.sum(),
        "worst": share.max(),
        "full": int(np.sum(usage >= capacity)),
        "over": int(np.sum(usage > capacity)),
        "gcells": int(capacity.size),
    }


def panel(xs, ys, grids, layer, pair):
    vdd_x, vss_x, center_y = pair
    columns = (xs >= vdd_x - WINDOW_X_UM) & (xs < vss_x + WINDOW_X_UM)
    rows = (ys >= center_y - PICTURE_Y_UM) & (ys < center_y + PICTURE_Y_UM)
    capacity, usage = grids[layer]
    share = (usage / np.maximum(capacity, 1))[np.ix_(rows, columns)]
    picture = np.zeros(share.shape + (3,), dtype=np.uint8)
    for channel in range(3):
        picture[..., channel] = np.interp(np.clip(share, 0.0, 1.0), STOPS[:, 0], STOPS[:, channel + 1])
    picture[share > 1.0] = 0
    # tap columns marked white in the top and bottom gcells
    for x in (vdd_x, vss_x):
        column = np.searchsorted(xs[columns], x, side="right") - 1
        picture[:2, column] = 255
        picture[-2:, column] = 255
    return picture[::-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gcells")
    parser.add_argument("--baseline", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--picture")
    parser.add_argument("--scale", type=int, default=3)
    arguments = parser.parse_args()

    taps = read_taps(arguments.taps)
    pairs = windows(taps)
    trial = read_gcells(arguments.gcells)
    base = read_gcells(arguments.baseline)
    if trial[0] != base[0] or len(trial[1]) != len(base[1]) or len(trial[2]) != len(base[2]):
        fail("the trial and the baseline have different gcell grids")
    layers, xs, ys, grids = trial
    top = layers[-1]

    print(f"Global route near the central taps, {arguments.label} against the unchanged grid "
          f"(x {WINDOW_X_UM:g} um beyond each tap pair, y {WINDOW_Y_UM:g} um either side of the centerline)")
    print(f"{'taps x (um)':16} {'layers':10} {'used %':>8} {'base %':>8} {'worst %':>8} {'full':>6} {'base':>6} "
          f"{'over':>6} {'base':>6} {'gcells':>7}")
    for pair in pairs:
        for name, chosen in ((top, [top]), ("all", layers)):
            now = measure(xs, ys, grids, chosen, pair, WINDOW_Y_UM)
            before = measure(base[1], base[2], base[3], chosen, pair, WINDOW_Y_UM)
            print(f"{pair[0]:7.0f} {pair[1]:7.0f}  {name:10} {100 * now['share']:8.2f} {100 * before['share']:8.2f} "
                  f"{100 * now['worst']:8.1f} {now['full']:6d} {before['full']:6d} {now['over']:6d} {before['over']:6d} "
                  f"{now['gcells']:7d}")

    if arguments.picture:
        # the unchanged grid above the trial, one column a central tap pair
        rows = []
        for grid in (base, trial):
            panels = [panel(grid[1], grid[2], grid[3], top, pair) for pair in pairs]
            gap = np.full((panels[0].shape[0], 2, 3), 255, dtype=np.uint8)
            rows.append(np.concatenate([part for item in panels for part in (item, gap)][:-1], axis=1))
        band = np.full((2, rows[0].shape[1], 3), 255, dtype=np.uint8)
        write_png(arguments.picture, np.concatenate([rows[0], band, rows[1]], axis=0), arguments.scale)
        print(f"picture: {arguments.picture}, {top} usage over capacity, unchanged grid above, {arguments.label} below")
    return 0


if __name__ == "__main__":
    sys.exit(main())
