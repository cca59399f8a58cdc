# ============================================================================
# ir_map.py : drop map of one supply net from sign-off's voltages
# ============================================================================
"""Draws the static drop of one supply net, worst point of each bin, as a PNG,
from the voltage report of sign-off's ir check (NET.voltage.csv)."""

import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, supply, ground):
    """Drop of every reported terminal in percent of the supply, with its place."""
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise ValueError(f"{path}: unparsed line {number}: {row}") from None
            drop = volts if ground else supply - volts
            points.append((x, y, 100.0 * drop / supply, row[0]))
    if not points:
        raise ValueError(f"{path}: no voltages")
    return points


def drop_map(points, bin_size, die):
    columns = int(die[0] / bin_size) + 1
    rows = int(die[1] / bin_size) + 1
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in points:
        column = min(columns - 1, max(0, int(x / bin_size)))
        row = min(rows - 1, max(0, int(y / bin_size)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    return grid


def colour(drop, limit):
    """Grey where no cell reports, green at no drop, yellow at half the
    limit, red at the limit and above."""
    if drop is None:
        return (90, 90, 90)
    share = max(0.0, min(1.0, drop / limit))
    if share < 0.5:
        return (int(510 * share), 200, 0)
    return (255, int(200 * (1.0 - share) * 2), 0)


def write_png(path, grid, scale, limit):
    raw = bytearray()
    for row in reversed(range(len(grid))):
        line = bytearray()
        for value in grid[row]:
            line.extend(bytes(colour(value, limit)) * scale)
        for _ in range(scale):
            raw.append(0)
            raw.extend(line)
    width, height = len(grid[0]) * scale, len(grid) * scale

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv")
    parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height, um")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage, V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--limit", type=float, default=2.0, help="drop drawn red, percent")
    parser.add_argument("--bin", type=float, default=5.0, help="bin size of the map, um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per bin")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        points = read_drops(arguments.voltage_csv, arguments.supply, arguments.ground)
    except (OSError, ValueError) as error:
        print(f"ir_map.py: {error}", file=sys.stderr)
        return 1
    grid = drop_map(points, arguments.bin, arguments.die)
    write_png(arguments.output, grid, arguments.scale, arguments.limit)
    worst = sorted(points, key=lambda point: point[2], reverse=True)[:5]
    print(f"{len(points)} terminals, worst drop {worst[0][2]:.2f}% at {worst[0][3]} "
          f"({worst[0][0]:.1f}, {worst[0][1]:.1f} um)")
    for x, y, drop, name in worst[1:]:
        print(f"  {drop:.2f}% at {name} ({x:.1f}, {y:.1f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
