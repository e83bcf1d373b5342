#!/usr/bin/env python3
"""Picture of a rail's static drop from the voltage table that the sign-off run writes."""

import argparse
import csv
import struct
import zlib
from pathlib import Path

SUPPLY_V = 0.7
STEP_UM = 1.0       # one pixel
SCALE_PCT = 2.2     # the top's share of the drop; full red at this value


def read_drop(path, ground):
    points = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            raise SystemExit(f"{path}: unexpected columns {header}")
        for row in rows:
            volts = float(row[5])
            drop = volts if ground else SUPPLY_V - volts
            points.append((float(row[3]), float(row[4]), 100 * drop / SUPPLY_V))
    if not points:
        raise SystemExit(f"{path}: no points")
    return points


def colour(percent):
    # Dark blue at no drop, through green and yellow, to red at the scale's end and white above it
    if percent > SCALE_PCT:
        return (255, 255, 255)
    share = percent / SCALE_PCT
    stops = [(0.0, (20, 20, 90)), (0.33, (0, 160, 80)), (0.66, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            mix = (share - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off run's ir folder")
    parser.add_argument("--ground", action="store_true", help="the rail is VSS")
    parser.add_argument("--die", nargs=2, type=float, default=(365.904, 261.312), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = read_drop(args.voltages, args.ground)
    columns = int(args.die[0] / STEP_UM) + 1
    rows = int(args.die[1] / STEP_UM) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, percent in points:
        row = rows - 1 - int(y / STEP_UM)
        column = int(x / STEP_UM)
        if worst[row][column] is None or percent > worst[row][column]:
            worst[row][column] = percent
    pixels = [[(0, 0, 0) if value is None else colour(value) for value in line] for line in worst]
    write_png(args.out, pixels)
    peak = max(percent for _, _, percent in points)
    print(f"{args.voltages}: worst {peak:.2f}% over {len(points)} points, scale 0 to {SCALE_PCT}%")


if __name__ == "__main__":
    main()
