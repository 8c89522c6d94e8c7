#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static IR drop map of one rail as a PNG
# ============================================================================
import argparse
import csv
import struct
import sys
import zlib

import numpy as np

SUPPLY_VOLTS = 1.2
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"FAIL ir-map: {message}")
    sys.exit(2)


def read_pins(path):
    points = []
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            if next(reader, None) != HEADER:
                fail(f"{path} does not start with the header {','.join(HEADER)}")
            for number, row in enumerate(reader, 2):
                if len(row) != len(HEADER):
                    fail(f"{path} line {number} has {len(row)} fields")
                try:
                    points.append((float(row[3]), float(row[4]), float(row[5])))
                except ValueError:
                    fail(f"{path} line {number} is not numeric")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not points:
        fail(f"{path} holds no pin")
    return np.array(points)


# ----------------------------------------------------------------------------
# Drop per tile
# ----------------------------------------------------------------------------
def drop_tiles(points, ground, tile_um):
    x, y, volts = points.T
    drop = volts if ground else SUPPLY_VOLTS - volts
    columns = int(np.ceil(x.max() / tile_um)) + 1
    rows = int(np.ceil(y.max() / tile_um)) + 1
    tiles = np.full((rows, columns), np.nan)
    column = (x / tile_um).astype(int)
    row = (y / tile_um).astype(int)
    order = np.argsort(drop)
    tiles[row[order], column[order]] = drop[order]
    return tiles, drop.max(), points[np.argmax(drop)]


# ----------------------------------------------------------------------------
# Colours and picture
# ----------------------------------------------------------------------------
# blue at no drop, through green and yellow, to red at the limit and beyond
STOPS = np.array([[0.0, 0, 0, 160], [0.33, 0, 170, 80], [0.66, 240, 220, 0], [1.0, 220, 0, 0]])


def colour(tiles, limit_volts):
    share = np.clip(np.nan_to_num(tiles, nan=0.0) / limit_volts, 0.0, 1.0)
    picture = np.zeros(tiles.shape + (3,), dtype=np.uint8)
    for channel in range(3):
        picture[..., channel] = np.interp(share, STOPS[:, 0], STOPS[:, channel + 1])
    picture[np.isnan(tiles)] = 40
    # north up
    return picture[::-1]


def write_png(path, picture, scale):
    picture = picture.repeat(scale, axis=0).repeat(scale, axis=1)
    height, width, _ = picture.shape
    raw = b"".join(b"\x00" + picture[line].tobytes() for line in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("picture")
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--tile-um", type=float, default=20.0)
    parser.add_argument("--limit-pct", type=float, default=1.6)
    parser.add_argument("--scale", type=int, default=1)
    options = parser.parse_args()

    points = read_pins(options.voltages)
    limit_volts = SUPPLY_VOLTS * options.limit_pct / 100.0
    tiles, worst, where = drop_tiles(points, options.ground, options.tile_um)
    write_png(options.picture, colour(tiles, limit_volts), options.scale)
    print(f"ir-map: {options.voltages}: worst drop {worst * 1000:.2f} mV "
          f"({100 * worst / SUPPLY_VOLTS:.3f}%) at x {where[0]:.1f} y {where[1]:.1f} um, "
          f"{len(points)} pins, scale red at {limit_volts * 1000:.1f} mV")


if __name__ == "__main__":
    main()
