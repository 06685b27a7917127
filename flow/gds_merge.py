#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' and macros' own layouts.

KLayout reads the DEF through a run-time copy of the platform's technology
file, whose LEF list counts from the DEF's folder. The cells that the LEF
views drew are emptied and filled from the GDS libraries. Pin shapes are
copied from datatype 16 to the drawing datatype 20, which the DRC deck and a
top level's router read.
"""
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

PIN_LAYERS = (67, 68, 69, 70, 71, 72)  # li1, met1 to met5
PIN, DRAWING = 16, 20


def technology_copy(lyt, lefs, def_folder, out):
    """The .lyt with its LEF list replaced by these LEFs, relative to the DEF's folder."""
    tree = ElementTree.parse(lyt)
    lefdef = tree.getroot().find("reader-options/lefdef")
    if lefdef is None:
        sys.exit(f"{lyt}: no LEF/DEF reader options")
    old = lefdef.findall("lef-files")
    place = list(lefdef).index(old[0]) if old else len(lefdef)
    for element in old:
        lefdef.remove(element)
    for offset, lef in enumerate(lefs):
        element = ElementTree.Element("lef-files")
        element.text = os.path.relpath(Path(lef).resolve(), def_folder.resolve())
        lefdef.insert(place + offset, element)
    base = tree.getroot().find("base-path")
    if base is not None:
        base.text = str(Path(lyt).resolve().parent)
    tree.write(out)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--work", required=True, help="folder for the technology copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--png", help="picture of the merged layout")
    parser.add_argument("--lyp", help="layer colours for the picture")
    args = parser.parse_args()

    def_file = Path(args.def_file)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lyt = technology_copy(args.lyt, args.lef, def_file.parent, work / Path(args.lyt).name)

    technology = db.Technology()
    technology.load(str(lyt))
    layout = db.Layout()
    layout.read(str(def_file), technology.load_layout_options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{def_file}: no cell {args.top}")

    # Cells from their own layouts
    # A via made for the DEF keeps its shapes; every other cell is taken from GDS.
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    for name in masters:
        if not name.startswith("VIA_"):
            layout.cell(name).clear()
    for gds in args.gds:
        layout.read(gds)
    empty = sorted(name for name in masters
                   if not name.startswith("VIA_") and layout.cell(name).bbox().empty())
    if empty:
        sys.exit(f"no GDS holds these cells: {', '.join(empty[:10])}")

    # Pins on the drawing datatype
    copied = 0
    for number in PIN_LAYERS:
        source = layout.find_layer(number, PIN)
        if source is None:
            continue
        target = layout.layer(number, DRAWING)
        shapes = top.shapes(source)
        copied += shapes.size()
        top.shapes(target).insert(shapes)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    layout.write(args.out, options)
    print(f"{args.out}: {len(masters)} cells under {args.top}, {copied} pin shapes copied to datatype {DRAWING}")

    if args.png:
        import klayout.lay as lay
        view = lay.LayoutView()
        view.load_layout(args.out, True)
        if args.lyp:
            view.load_layer_props(args.lyp)
        # Routing layers alone, so that wells and fill do not cover the wires
        shown = {(number, DRAWING) for number in (68, 69, 70, 71)}
        for node in view.each_layer():
            info = view.cellview(node.cellview()).layout().get_info(node.layer_index()) if node.layer_index() >= 0 else None
            node.visible = info is not None and (info.layer, info.datatype) in shown
        view.max_hier()
        view.zoom_fit()
        view.save_image(args.png, 1000, int(1000 * top.dbbox().height() / top.dbbox().width()))


if __name__ == "__main__":
    main()
