#!/usr/bin/env python3
"""Picture of an ECO's new cells among the start cells, from a placed DEF.

    $PYTHON_EXE runs/eco_cells.py DEF PNG --pattern REGEX --area X0,Y0,X1,Y1 [--area ...]

Each area (um) becomes one panel, left to right. Cells whose name matches the
pattern are drawn red and labelled, the other cells grey.
"""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file')
    parser.add_argument('png')
    parser.add_argument('--pattern', required=True)
    parser.add_argument('--area', action='append', required=True)
    parser.add_argument('--lef', default=os.environ.get('PDK_ROOT', '') + '/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef')
    arguments = parser.parse_args()
    fresh = re.compile(arguments.pattern)

    sizes = {name: (float(width), float(height))
             for name, width, height in re.findall(r'MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)', open(arguments.lef).read(), re.S)}
    text = open(arguments.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
    components = re.findall(r'-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', section)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('eco')
    start_layer = layout.layer(1, 0)
    new_layer = layout.layer(2, 0)
    frame_layer = layout.layer(3, 0)
    label_layer = layout.layer(4, 0)

    # Panels
    left = 0.0
    for area in arguments.area:
        x0, y0, x1, y1 = map(float, area.split(','))
        shift_x = left - x0
        top.shapes(frame_layer).insert(db.DBox(left, 0, left + x1 - x0, y1 - y0))
        for name, master, x, y in components:
            x = int(x) / units
            y = int(y) / units
            width, height = sizes.get(master, (0.0, 0.0))
            if not width or re.search(r'__(fill|tap|decap)', master):
                continue
            if x + width < x0 or x > x1 or y + height < y0 or y > y1:
                continue
            box = db.DBox(x + shift_x, y - y0, x + width + shift_x, y + height - y0)
            name = name.replace('\\', '')
            if fresh.search(name):
                top.shapes(new_layer).insert(box)
                top.shapes(label_layer).insert(db.DText(name.split('$')[0].split('.')[-1], db.DTrans(box.left, box.top + 0.5)))
            else:
                top.shapes(start_layer).insert(box)
        left += x1 - x0 + 10

    # Drawing
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, color, pattern in ((start_layer, 0x9a9a9a, 1), (new_layer, 0xe0201b, 0),
                                  (frame_layer, 0x000000, 1), (label_layer, 0x000000, 1)):
        properties = lay.LayerPropertiesNode()
        properties.source = f'{layout.get_info(layer).layer}/0@1'
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('default-text-size', '0.8')
    view.zoom_fit()
    view.save_image(arguments.png, 1400, 420)


if __name__ == '__main__':
    main()
