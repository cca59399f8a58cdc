#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : track usage map of a routed layout
# ============================================================================
"""Draws the share of each layer's tracks that the signal wires of a routed
DEF take, the worst layer of each bin, as a PNG."""

import argparse
import re
import struct
import sys
import zlib

# Track pitch and direction of the routing layers, in microns
LAYERS = {
    "M2": (0.036, "h"), "M3": (0.036, "v"), "M4": (0.048, "h"),
    "M5": (0.048, "v"), "M6": (0.064, "h"), "M7": (0.064, "v"),
}


def read_wires(path):
    """Signal wire segments of the NETS section, in microns, with layers."""
    units = None
    segments = []
    inside = False
    point_form = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            fields = line.split()
            if not fields or fields[0] not in ("+", "NEW"):
                continue
            if fields[0] == "+" and (len(fields) < 2 or fields[1] != "ROUTED"):
                continue
            layer = fields[2] if fields[0] == "+" else fields[1]
            if layer not in LAYERS or "RECT" in line:
                continue
            points = []
            for x, y in point_form.findall(line):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if (x0, y0) != (x1, y1):
                    segments.append((x0, y0, x1, y1, layer))
    if units is None or not segments:
        raise ValueError(f"no routed signal wires in {path}")
    return [(x0 / units, y0 / units, x1 / units, y1 / units, layer) for x0, y0, x1, y1, layer in segments]


def usage_map(segments, bin_size, die):
    """Worst layer's share of its tracks, per bin."""
    columns = int(die[0] / bin_size) + 1
    rows = int(die[1] / bin_size) + 1
    length = {layer: [[0.0] * columns for _ in range(rows)] for layer in LAYERS}
    step = bin_size / 4
    for x0, y0, x1, y1, layer in segments:
        span = max(abs(x1 - x0), abs(y1 - y0))
        pieces = max(1, int(span / step) + 1)
        for piece in range(pieces):
            share = (piece + 0.5) / pieces
            x, y = x0 + (x1 - x0) * share, y0 + (y1 - y0) * share
            column = min(columns - 1, max(0, int(x / bin_size)))
            row = min(rows - 1, max(0, int(y / bin_size)))
            length[layer][row][column] += span / pieces
    worst = [[0.0] * columns for _ in range(rows)]
    for layer, (pitch, _) in LAYERS.items():
        # Wire length that fills every track of a bin
        capacity = (bin_size / pitch) * bin_size
        for row in range(rows):
            for column in range(columns):
                worst[row][column] = max(worst[row][column], length[layer][row][column] / capacity)
    return worst


def colour(share):
    """Green at no wire, yellow at half the tracks, red at all of them."""
    share = max(0.0, min(1.0, share))
    if share < 0.5:
        return (int(510 * share), 200, 0)
    return (255, int(200 * (1.0 - share) * 2), 0)


def write_png(path, grid, scale):
    rows = len(grid)
    columns = len(grid[0])
    raw = bytearray()
    for row in reversed(range(rows)):
        line = bytearray()
        for column in range(columns):
            line.extend(bytes(colour(grid[row][column])) * scale)
        for _ in range(scale):
            raw.append(0)
            raw.extend(line)
    width, height = columns * scale, rows * scale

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
    parser.add_argument("def_file")
    parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height, um")
    parser.add_argument("--bin", type=float, default=5.0, help="bin size of the map, um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per bin")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        segments = read_wires(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"congestion_map.py: {error}", file=sys.stderr)
        return 1
    grid = usage_map(segments, arguments.bin, arguments.die)
    write_png(arguments.output, grid, arguments.scale)
    shares = sorted(value for row in grid for value in row)
    print(f"{len(segments)} wire segments, {len(shares)} bins of {arguments.bin:g} um: worst layer "
          f"takes at most {100 * shares[-1]:.0f}% of its tracks, 95th percentile "
          f"{100 * shares[int(0.95 * (len(shares) - 1))]:.0f}%, median {100 * shares[len(shares) // 2]:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
