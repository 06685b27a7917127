#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the layout flow.

The kit's abstract lets the supply columns be reached only from met5, which
this block must not use. The copy runs each met4 supply column out to both
macro edges and clears the met4 obstructions in its way, after checking in the
GDS that no met4 shape lies there. Input pins get an antenna gate area, which
the abstract lacks, and the Liberty copy drops the 0.04 ns slew limit of the
address and mask pins, which no cell meets.
"""
import argparse
import re
import sys
from pathlib import Path

SPACING = 0.3          # met4 least spacing
ANTENNA_GATE = 0.06    # um2 on each input pin


def rect(words):
    return tuple(float(value) for value in words)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, cut):
    """The parts of box outside cut, as up to four rectangles."""
    if not overlap(box, cut):
        return [box]
    x0, y0, x1, y1 = box
    c0, d0, c1, d1 = cut
    parts = []
    if y0 < d0:
        parts.append((x0, y0, x1, d0))
    if d1 < y1:
        parts.append((x0, d1, x1, y1))
    low, high = max(y0, d0), min(y1, d1)
    if x0 < c0:
        parts.append((x0, low, c0, high))
    if c1 < x1:
        parts.append((c1, low, x1, high))
    return [part for part in parts if part[2] - part[0] > 1e-6 and part[3] - part[1] > 1e-6]


def fmt(box):
    return "RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box) + " ;"


def gds_met4(gds, cell, boxes):
    """Area of met4 (71/20) in the GDS that falls inside any of the boxes."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(cell)
    layer = layout.find_layer(71, 20)
    shapes = db.Region(top.begin_shapes_rec(layer))
    found = []
    for box in boxes:
        inside = shapes & db.Region(db.DBox(*box).to_itype(layout.dbu))
        found += [(box, polygon.bbox().to_dtype(layout.dbu)) for polygon in inside.each()]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    text = Path(args.lef).read_text()
    cell = re.search(r"^MACRO (\S+)", text, re.M)[1]
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    height = float(size[2])

    # Supply columns on met4, run out to both edges
    columns, removed = [], []

    def widen(match):
        body = match[0]
        if not re.search(r"USE (POWER|GROUND)", body):
            return body

        def stretch(rect_match):
            box = rect(rect_match[1].split())
            if rect_match[0].startswith("LAYER met4"):
                column = (box[0], 0.0, box[2], height)
                columns.append((box, column))
                return rect_match[0].replace(rect_match[1], " ".join(f"{v:g}" for v in column))
            return rect_match[0]
        return re.sub(r"LAYER met4 ;\s*RECT\s+([\d. ]+?)\s*;", stretch, body)

    text = re.sub(r"   PIN (\S+).*?   END \1\n", widen, text, flags=re.S)
    if len(columns) < 2:
        sys.exit(f"{cell}: found {len(columns)} met4 supply columns, expected two or more")

    # Obstructions in the way of the columns
    def clear(match):
        lines, layer = [], None
        for line in match[0].split("\n"):
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            layer = found[1] if found else layer
            box_match = re.match(r"(\s*)RECT\s+([\d. ]+?)\s*;", line)
            if layer != "met4" or not box_match:
                lines.append(line)
                continue
            parts = [rect(box_match[2].split())]
            for _, column in columns:
                keep_out = (column[0] - SPACING, column[1], column[2] + SPACING, column[3])
                parts = [piece for part in parts for piece in subtract(part, keep_out)]
            original = rect(box_match[2].split())
            for _, column in columns:
                keep_out = (column[0] - SPACING, column[1], column[2] + SPACING, column[3])
                if overlap(original, keep_out):
                    cut = (max(original[0], keep_out[0]), max(original[1], keep_out[1]),
                           min(original[2], keep_out[2]), min(original[3], keep_out[3]))
                    removed.append(cut)
            lines += [box_match[1] + fmt(part) for part in parts]
        return "\n".join(lines)

    text = re.sub(r"   OBS\n.*?   END\n", clear, text, flags=re.S)

    # The GDS must have no met4 where the copy opened the way
    opened = [column for _, column in columns]
    added = []
    for original, column in columns:
        added += subtract(column, original)
    stray = [(box, shape) for box, shape in gds_met4(args.gds, cell, added + removed)
             if not any(shape.left >= o[0] - 1e-6 and shape.right <= o[2] + 1e-6 and
                        shape.bottom >= o[1] - 1e-6 and shape.top <= o[3] + 1e-6 for o, _ in columns)]
    if stray:
        sys.exit(f"{cell}: the GDS has met4 where the copy clears the way, such as {stray[:3]}")

    # Antenna gate area on inputs
    text = re.sub(r"(DIRECTION INPUT ;\n)", rf"\1      ANTENNAGATEAREA {ANTENNA_GATE} ;\n", text)
    header = f"# Generated by flow/sram_views.py from {Path(args.lef).name}; do not edit\n"
    (out / Path(args.lef).name).write_text(header + text)

    # Liberty without the unmeetable slew limit
    lib = Path(args.lib).read_text()
    lib, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", lib)
    if not count:
        sys.exit(f"{args.lib}: no 0.04 ns max_transition found")
    (out / Path(args.lib).name).write_text(f"/* Generated by flow/sram_views.py from {Path(args.lib).name}; do not edit */\n" + lib)
    print(f"{cell}: {len(columns)} supply columns opened, {len(removed)} obstruction pieces cleared, "
          f"{count} slew limits dropped")


if __name__ == "__main__":
    main()
