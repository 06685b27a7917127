#!/usr/bin/env python3
"""Two revisions of the block must share their outline and pins: compare their DEFs.

Runs are recorded in runs/handoff_01_views.rst.
"""
import argparse
import re
import sys

# Orientation as (x, y) -> (x', y') about the placement point, before the
# shift that brings the rotated shape back to that point's lower left
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def statements(lines):
    """DEF statements of a section, each as a list of tokens up to its ';'."""
    tokens = []
    for line in lines:
        tokens.extend(line.split())
        while ";" in tokens:
            end = tokens.index(";")
            yield tokens[:end]
            tokens = tokens[end + 1:]
    if tokens:
        raise Unreadable(f"statement without ';': {' '.join(tokens[:12])}")


def pin_shapes(name, tokens):
    """Absolute rectangles (layer, x1, y1, x2, y2) of one pin, and its direction."""
    direction = None
    ports = []
    port = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token == "DIRECTION":
            direction = tokens[index + 1]
            index += 2
        elif token in ("NET", "USE"):
            index += 2
        elif token == "SPECIAL":
            index += 1
        elif token == "PORT":
            port = {"rects": [], "place": None}
            ports.append(port)
            index += 1
        elif token == "LAYER":
            if port is None:
                port = {"rects": [], "place": None}
                ports.append(port)
            layer = tokens[index + 1]
            index += 2
            if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = tokens[index:index + 8]
            if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                raise Unreadable(f"pin {name}: rectangle not in ( x y ) ( x y ) form")
            port["rects"].append((layer, int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6])))
            index += 8
        elif token in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise Unreadable(f"pin {name}: placement before any shape")
            numbers = tokens[index + 1:index + 5]
            if numbers[0] != "(" or numbers[3] != ")":
                raise Unreadable(f"pin {name}: placement not in ( x y ) form")
            port["place"] = (int(numbers[1]), int(numbers[2]), tokens[index + 5])
            index += 6
        else:
            raise Unreadable(f"pin {name}: unexpected '{token}'")

    shapes = set()
    for port in ports:
        if port["place"] is None:
            raise Unreadable(f"pin {name}: a port without placement")
        x0, y0, orient = port["place"]
        if orient not in ORIENTATIONS:
            raise Unreadable(f"pin {name}: orientation {orient}")
        turn = ORIENTATIONS[orient]
        for layer, x1, y1, x2, y2 in port["rects"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            shapes.add((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
    if not shapes:
        raise Unreadable(f"pin {name}: no shape")
    return direction, shapes


def edges(shapes, die):
    """Die edges that the pin's shapes touch, or 'inside'."""
    xlo, ylo, xhi, yhi = die
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 == xlo:
            found.add("west")
        if x2 == xhi:
            found.add("east")
        if y1 == ylo:
            found.add("south")
        if y2 == yhi:
            found.add("north")
    return ",".join(sorted(found)) or "inside"


def read_def(path):
    """Die box, core box (the rows' extent), units and pins of a DEF."""
    die = None
    units = None
    rows = []
    pins = {}
    section = []
    in_pins = False
    with open(path) as source:
        for line in source:
            if in_pins:
                if line.startswith("END PINS"):
                    in_pins = False
                    break
                section.append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: DIEAREA is not a rectangle")
                die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            elif words[0] == "ROW":
                rows.append(words)
            elif words[0] == "PINS":
                in_pins = True
    if in_pins:
        raise Unreadable(f"{path}: PINS section without its END")
    if units is None or die is None or not rows or not section:
        raise Unreadable(f"{path}: no UNITS, DIEAREA, ROW or PINS section")

    core = None
    for words in rows:
        # ROW name site x y orient DO nx BY ny STEP sx sy
        x, y, count_x, count_y = int(words[3]), int(words[4]), int(words[7]), int(words[9])
        step_x = int(words[11]) if len(words) > 11 else 0
        step_y = int(words[12]) if len(words) > 12 else 0
        if step_x == 0 and count_x > 1:
            raise Unreadable(f"{path}: row {words[1]} without a step")
        # The site's height is in the LEF, so the box ends at the top row's origin.
        box = (x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y)
        core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                         max(core[2], box[2]), max(core[3], box[3]))

    for tokens in statements(section):
        if not tokens or tokens[0] != "-":
            raise Unreadable(f"{path}: pin statement not opened by '-'")
        name = tokens[1]
        direction, shapes = pin_shapes(name, tokens[2:])
        pins[name] = {"direction": direction, "shapes": shapes, "edge": edges(shapes, die)}
    return {"units": units, "die": die, "core": core, "pins": pins}


def micrometres(value, units):
    return f"{value / units:.3f}"


def describe(shapes, units, limit=3):
    listed = sorted(shapes)
    text = " ".join(f"{layer}({', '.join(micrometres(v, units) for v in box)})"
                    for layer, *box in listed[:limit])
    return text + (f" and {len(listed) - limit} more" if len(listed) > limit else "")


def compare(first, second):
    """Every difference of outline and pins, as lines of text."""
    differences = []
    units = first["units"]
    if first["units"] != second["units"]:
        differences.append(f"units: {first['units']} against {second['units']}")
    for key, label in (("die", "die"), ("core", "core rows")):
        if first[key] != second[key]:
            differences.append(f"{label} box: {[micrometres(v, units) for v in first[key]]} "
                               f"against {[micrometres(v, units) for v in second[key]]}")
    for name in sorted(set(first["pins"]) - set(second["pins"])):
        differences.append(f"pin {name}: only in the first")
    for name in sorted(set(second["pins"]) - set(first["pins"])):
        differences.append(f"pin {name}: only in the second")
    for name in sorted(set(first["pins"]) & set(second["pins"])):
        one, other = first["pins"][name], second["pins"][name]
        if one["direction"] != other["direction"]:
            differences.append(f"pin {name}: direction {one['direction']} against {other['direction']}")
        if one["edge"] != other["edge"]:
            differences.append(f"pin {name}: edge {one['edge']} against {other['edge']}")
        if one["shapes"] != other["shapes"]:
            differences.append(f"pin {name}: shapes {describe(one['shapes'] - other['shapes'], units)} "
                               f"against {describe(other['shapes'] - one['shapes'], units)}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="DEF of one revision")
    parser.add_argument("second", help="DEF of the other revision")
    args = parser.parse_args()

    try:
        first = read_def(args.first)
        second = read_def(args.second)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"same_outline: FAIL, cannot read: {error}")
        return 2

    differences = compare(first, second)
    for line in differences:
        print(f"same_outline: {line}")
    if differences:
        print(f"same_outline: FAIL, {len(differences)} differences between {args.first} and {args.second}")
        return 1

    units = first["units"]
    by_edge = {}
    for pin in first["pins"].values():
        by_edge[pin["edge"]] = by_edge.get(pin["edge"], 0) + 1
    counts = ", ".join(f"{edge} {count}" for edge, count in sorted(by_edge.items()))
    print(f"same_outline: die {[micrometres(v, units) for v in first['die']]}, "
          f"core rows {[micrometres(v, units) for v in first['core']]} (to the top row's origin)")
    print(f"same_outline: {len(first['pins'])} pins ({counts}), "
          f"{sum(len(p['shapes']) for p in first['pins'].values())} shapes")
    print("same_outline: ok, same outline and pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
