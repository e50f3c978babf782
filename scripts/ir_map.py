#!/usr/bin/env python3
"""Draw the static drop that sign-off writes for one supply net as a PNG map."""

import argparse
import bisect
import csv
import math
import struct
import sys
import zlib


def read_points(path):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    return points


def die_size(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    sys.exit(f"ir map: no UNITS line ahead of DIEAREA in {path}")
                x0, y0, x1, y1 = (float(words[i]) for i in (2, 3, 6, 7))
                return (x1 - x0) / units, (y1 - y0) / units
    sys.exit(f"ir map: no DIEAREA in {path}")


def colour(fraction):
    """Blue at no drop, through green and yellow, to red at the scale's top."""
    stops = [(0.0, (40, 60, 160)), (0.33, (40, 170, 90)), (0.66, (240, 210, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for rgb in row for c in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of a sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="supply in V; 0 for a ground net")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop drawn in red, mV")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its die")
    parser.add_argument("--pixel-um", type=float, default=1.0)
    parser.add_argument("--zoom", type=int, default=3, help="screen pixels for each map pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width_um, height_um = die_size(args.def_file)
    points = read_points(args.voltages)
    if not points:
        sys.exit(f"ir map: no voltages in {args.voltages}")

    # Worst drop of each pixel, from the supply or above ground
    columns = math.ceil(width_um / args.pixel_um)
    rows = math.ceil(height_um / args.pixel_um)
    worst = {}
    for x, y, volts in points:
        drop = (args.supply - volts) if args.supply > 0 else volts
        key = (min(int(x / args.pixel_um), columns - 1), min(int(y / args.pixel_um), rows - 1))
        if drop > worst.get(key, -1.0):
            worst[key] = drop

    # Pixels without a node take the nearest node in their row within 3 um, else stay grey
    by_row = {}
    for (column, row), drop in worst.items():
        by_row.setdefault(row, {})[column] = drop
    reach = 3.0 / args.pixel_um
    pixels = []
    for row in range(rows - 1, -1, -1):
        known = by_row.get(row, {})
        order = sorted(known)
        line = []
        for column in range(columns):
            place = bisect.bisect_left(order, column)
            near = [order[i] for i in (place - 1, place) if 0 <= i < len(order)]
            near = [k for k in near if abs(k - column) <= reach]
            if not near:
                line.append((200, 200, 200))
                continue
            nearest = min(near, key=lambda k: abs(k - column))
            line.append(colour(known[nearest] * 1000.0 / args.scale_mv))
        line = [rgb for rgb in line for _ in range(args.zoom)]
        pixels.extend([line] * args.zoom)
    write_png(args.out, columns * args.zoom, rows * args.zoom, pixels)

    peak = max(worst.values()) * 1000.0
    print(f"ir map: {args.out}, {len(points)} nodes, worst {peak:.2f} mV, red at {args.scale_mv:.2f} mV")


if __name__ == "__main__":
    main()
