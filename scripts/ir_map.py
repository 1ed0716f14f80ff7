#!/usr/bin/env python3
"""Map of the static drop on one supply net, from the sign-off's per-instance voltages, as a PNG."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

# blue at no drop, through green and yellow, to red at the limit and beyond
PALETTE = [(0.0, (40, 60, 170)), (0.25, (40, 150, 200)), (0.5, (60, 180, 80)), (0.75, (240, 210, 50)),
           (1.0, (210, 40, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(PALETTE, PALETTE[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return PALETTE[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the sign-off's ir check")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is the rise")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent, drawn red")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pixel", type=float, default=5.0, help="um per pixel")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    width = int(arguments.die[0] / arguments.pixel) + 1
    height = int(arguments.die[1] / arguments.pixel) + 1
    worst = [[None] * width for _ in range(height)]
    count = 0
    peak = 0.0
    with open(arguments.voltages) as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drop = voltage if arguments.ground else arguments.supply - voltage
            percent = 100.0 * drop / arguments.supply
            column = int(float(row["X location"]) / arguments.pixel)
            line = height - 1 - int(float(row["Y location"]) / arguments.pixel)
            if not (0 <= column < width and 0 <= line < height):
                sys.exit(f"ir map: {row['Instance']} lies outside the die")
            if worst[line][column] is None or percent > worst[line][column]:
                worst[line][column] = percent
            peak = max(peak, percent)
            count += 1
    if count == 0:
        sys.exit(f"ir map: no voltages in {arguments.voltages}")

    # cells without a reading stay dark grey, so the partitions and macros show as blocks
    pixels = [[(50, 50, 50) if value is None else colour(value / arguments.limit) for value in row] for row in worst]
    write_png(arguments.output, width, height, pixels)
    print(f"ir map: {count} readings, worst {peak:.3f}% against {arguments.limit}%, {width} x {height} pixels")


if __name__ == "__main__":
    main()
