#!/usr/bin/env python3
"""Wires per gcell from the global route's guides, by region, and a map.

    route_usage.py GUIDES.txt OUT.png [FIGURES.txt]

A guide that spans several gcells along its layer's direction counts one
wire in each of them (met1 and met3 horizontal, met2 and met4 vertical).
The counts are the router's demand; its capacity per gcell is in the
congestion report where a gcell overflows. The map shows horizontal wires
per gcell, from dark blue (none) through green to red (26, about the
capacity of a gcell with no rows).
"""
import struct
import sys
import zlib

import numpy

GCELL = 6900
HORIZONTAL = ("met1", "met3")
VERTICAL = ("met2", "met4")
# Regions in um: west channel, middle channel, east column (x), all heights
REGIONS = {
    "west channel": (6.9, 66.9),
    "middle channel": (750.0, 808.0),
    "east column": (1495.5, 1932.5),
}
FULL = 26.0


def read(path):
    with open(path) as handle:
        first = handle.readline().split()
        if first[0] != "die":
            sys.exit(f"{path}: no die line")
        die = [int(value) for value in first[1:]]
        columns = (die[2] - die[0]) // GCELL + 1
        rows = (die[3] - die[1]) // GCELL + 1
        horizontal = numpy.zeros((columns, rows))
        vertical = numpy.zeros((columns, rows))
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}: cannot read {line.strip()}")
            layer = fields[0]
            x0, y0, x1, y1 = (int(value) for value in fields[1:])
            i0, i1 = x0 // GCELL, (x1 - 1) // GCELL
            j0, j1 = y0 // GCELL, (y1 - 1) // GCELL
            if layer in HORIZONTAL and i1 > i0:
                horizontal[i0:i1 + 1, j0:j1 + 1] += 1
            elif layer in VERTICAL and j1 > j0:
                vertical[i0:i1 + 1, j0:j1 + 1] += 1
    return die, horizontal, vertical


def colour(value):
    share = min(max(value / FULL, 0.0), 1.0)
    if share < 0.5:
        return (20, int(40 + 360 * share), int(120 - 100 * share))
    return (int(40 + 430 * (share - 0.5)), int(220 - 400 * (share - 0.5)), 20)


def write_png(path, grid):
    columns, rows = grid.shape
    scale = 3
    width, height = columns * scale, rows * scale
    lines = []
    for row in range(height):
        j = rows - 1 - row // scale
        line = bytearray(b"\x00")
        for column in range(width):
            line += bytes(colour(grid[column // scale, j]))
        lines.append(bytes(line))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    die, horizontal, vertical = read(sys.argv[1])
    rows = horizontal.shape[1]
    lines = []
    for name, (left, right) in REGIONS.items():
        i0, i1 = int(left * 1000) // GCELL + 1, int(right * 1000) // GCELL
        band_h = horizontal[i0:i1, 1:rows - 1]
        band_v = vertical[i0:i1, 1:rows - 1]
        lines.append(f"{name}: horizontal mean {band_h.mean():.1f} p95 {numpy.percentile(band_h, 95):.1f} "
                     f"max {band_h.max():.0f}, vertical mean {band_v.mean():.1f} "
                     f"p95 {numpy.percentile(band_v, 95):.1f} max {band_v.max():.0f}, "
                     f"vertical wires across the busiest row {vertical[i0:i1, :].sum(axis=0).max():.0f}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if len(sys.argv) > 3:
        with open(sys.argv[3], "w") as handle:
            handle.write(text)
    write_png(sys.argv[2], horizontal)


if __name__ == "__main__":
    main()
