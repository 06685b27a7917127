#!/usr/bin/env python3
"""Congestion map of a placed DEF: the router's overflowed gcells over the cells and macros.

    congestion_map.py LAYOUT.def CONGESTION.rpt OUT.png [WIDTH]

Macros are grey, standard cells dim blue, and each gcell whose global route
needs more tracks than it has is drawn from yellow (one track short) to red
(a quarter of its tracks short or worse).
"""
import re
import struct
import sys
import zlib


def read_def(path):
    units, die, macros, cells = 1000, None, [], []
    sizes = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    master = found[2]
                    place = (int(found[3]), int(found[4]))
                    (macros if "sram" in master else cells).append((master, place))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return units, die, macros, cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, report_path, out_path = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 800
    units, die, macros, cells = read_def(def_path)
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([16, 16, 24] * width * height)

    def fill(box, colour, blend=1.0):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height, max(y0 + 1, int((die[3] - box[1]) * scale)))
        for y in range(y0, y1):
            for x in range(x0, x1):
                at = (y * width + x) * 3
                for channel in range(3):
                    pixels[at + channel] = int(pixels[at + channel] * (1 - blend) + colour[channel] * blend)

    # Macros by the SRAM size of the kit, standard cells as points
    sram = (683.1 * units, 416.54 * units)
    for _, (x, y) in macros:
        fill((x, y, x + sram[0], y + sram[1]), (110, 110, 120))
    for _, (x, y) in cells:
        fill((x, y, x + 1, y + 1), (40, 70, 150), 0.6)

    # Overflowed gcells, the worse of the two directions
    worst = {}
    with open(report_path) as handle:
        text = handle.read()
    pattern = r"capacity:(\d+) usage:\d+ congestion:(\d+)[^\n]*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for capacity, congestion, *box in re.findall(pattern, text):
        if int(congestion) == 0:
            continue
        key = tuple(round(float(value) * units) for value in box)
        short = int(congestion) / max(int(capacity), 1)
        worst[key] = max(worst.get(key, 0.0), short)
    for box, short in worst.items():
        heat = min(1.0, short / 0.25)
        fill(box, (255, int(230 * (1 - heat)), 0), 0.85)

    write_png(out_path, width, height, pixels)
    print(f"{out_path}: {len(worst)} overflowed gcells of {len(cells)} cells, {width}x{height}")


if __name__ == "__main__":
    main()
