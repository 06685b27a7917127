#!/usr/bin/env python3
"""The integration notes' pin, clock and scan tables against the hand-off views."""
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
EDGE_TABLES = {"West edge (met3):": ("west", "met3"),
               "East edge (met3):": ("east", "met3"),
               "South edge (met2):": ("south", "met2")}
TOLERANCE = 0.005


class Unreadable(Exception):
    pass


def number(text):
    return float(text.replace(",", ""))


def list_table(lines, start):
    """Rows of the first list-table at or after line `start`, header row dropped."""
    index = start
    while index < len(lines) and not lines[index].startswith(".. list-table::"):
        index += 1
    if index == len(lines):
        raise Unreadable(f"no list-table after line {start + 1}")
    rows = []
    index += 1
    while index < len(lines):
        line = lines[index]
        if line.startswith("   * - ") or line.rstrip() == "   * -":
            rows.append([line[7:].strip()])
        elif (line.startswith("     - ") or line.rstrip() == "     -") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip() and not line.startswith("   :"):
            break
        index += 1
    if len(rows) < 2:
        raise Unreadable(f"list-table after line {start + 1} has no rows")
    return rows[1:]


def find_line(lines, text):
    for index, line in enumerate(lines):
        if line.strip() == text:
            return index
    raise Unreadable(f"no line '{text}'")


def ports_of(cell):
    names = re.findall(r"``([a-z0-9_]+)``", cell)
    if not names:
        raise Unreadable(f"no port name in '{cell}'")
    return names


# Hand-off LEF
def read_lef(path):
    size = None
    pins = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": "SIGNAL", "rects": []}
        elif name and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1].lower()
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            x1, y1, x2, y2 = map(float, words[1:5])
            pins[name]["rects"].append((layer, x1, y1, x2, y2))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    if size is None or not pins:
        raise Unreadable(f"{path}: no SIZE or no PIN")
    return size, {key: value for key, value in pins.items() if value["use"] == "SIGNAL"}


def pin_place(pin, size):
    """Edge, layer and centre along the edge of a one-shape signal pin."""
    if len(pin["rects"]) != 1:
        raise Unreadable(f"signal pin with {len(pin['rects'])} shapes")
    layer, x1, y1, x2, y2 = pin["rects"][0]
    width, height = size
    if y1 == 0:
        return "south", layer, (x1 + x2) / 2
    if y2 == height:
        return "north", layer, (x1 + x2) / 2
    if x1 == 0:
        return "west", layer, (y1 + y2) / 2
    if x2 == width:
        return "east", layer, (y1 + y2) / 2
    raise Unreadable(f"pin off the die edge at {x1} {y1}")


def bit_of(pin_name):
    match = re.fullmatch(r"([a-z0-9_]+)(?:\[(\d+)\])?", pin_name)
    if not match:
        raise Unreadable(f"pin name {pin_name}")
    return match.group(1), int(match.group(2) or 0)


# Liberty views: clock tree paths and minimum period of each clock pin
def read_liberty(path):
    clocks = {}
    pin = None
    kind = None
    for line in path.read_text().splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            kind = match.group(1)
            continue
        if kind in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in line:
            kind = kind + ":rise"
            continue
        match = re.match(r'\s*values\("([^"]+)"', line)
        if match and kind in ("min_clock_tree_path:rise", "max_clock_tree_path:rise", "minimum_period"):
            first = float(match.group(1).split(",")[0])
            clocks.setdefault(pin, {})[kind.split(":")[0]] = first
            kind = None
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--notes", required=True, type=Path)
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--design", default="packetizer")
    args = parser.parse_args()

    faults = []
    try:
        lines = args.notes.read_text().splitlines()
        size, pins = read_lef(args.handoff / f"{args.design}.lef")
        places = {name: pin_place(pin, size) for name, pin in pins.items()}

        # Outline
        match = re.search(r"The die is ([\d,.]+) x\s+([\d,.]+) um", " ".join(lines))
        if not match:
            raise Unreadable("no die size sentence")
        if (number(match.group(1)), number(match.group(2))) != size:
            faults.append(f"die {match.group(1)} x {match.group(2)} um, LEF {size[0]} x {size[1]}")

        # Pins by edge
        listed = set()
        for title, (edge, layer) in EDGE_TABLES.items():
            for row in list_table(lines, find_line(lines, title)):
                if len(row) != 5:
                    raise Unreadable(f"{title} row with {len(row)} cells: {row[0]}")
                names = ports_of(row[0])
                bits = [int(value) for value in row[1].split(",")]
                directions = [value.strip() for value in row[2].split(",")]
                if not len(names) == len(bits) == len(directions):
                    raise Unreadable(f"{title} row {row[0]}: ports, bits and directions differ in number")
                centres = []
                previous_end = None
                for name, width, direction in zip(names, bits, directions):
                    if name in listed:
                        faults.append(f"{name} listed twice")
                    listed.add(name)
                    own = sorted((bit_of(pin)[1], places[pin][2]) for pin in pins if bit_of(pin)[0] == name)
                    if len(own) != width:
                        faults.append(f"{name}: {width} bits listed, {len(own)} pins in the LEF")
                    if not own:
                        continue
                    for pin in (pin for pin in pins if bit_of(pin)[0] == name):
                        if places[pin][:2] != (edge, layer):
                            faults.append(f"{pin} on the {places[pin][0]} edge in {places[pin][1]}, listed {edge} in {layer}")
                        lef_direction = {"input": "in", "output": "out"}.get(pins[pin]["direction"])
                        if lef_direction != direction:
                            faults.append(f"{pin} is {pins[pin]['direction']} in the LEF, listed {direction}")
                    positions = [position for _, position in own]
                    if positions != sorted(positions):
                        faults.append(f"{name}: bit 0 is not at the lower end")
                    if previous_end is not None and min(positions) < previous_end:
                        faults.append(f"{name} does not follow the port before it in its group")
                    previous_end = max(positions)
                    centres.extend(positions)
                if not centres:
                    continue
                first = number(row[3])
                if abs(first - min(centres)) > TOLERANCE:
                    faults.append(f"{row[0]}: from {row[3]}, LEF {min(centres):.2f}")
                if len(centres) == 1:
                    if row[4]:
                        faults.append(f"{row[0]}: one pin with a 'to' of {row[4]}")
                elif not row[4] or abs(number(row[4]) - max(centres)) > TOLERANCE:
                    faults.append(f"{row[0]}: to {row[4] or 'none'}, LEF {max(centres):.2f}")
        for name in sorted({bit_of(pin)[0] for pin in pins} - listed):
            faults.append(f"{name} is in the LEF but in no pin table")

        # Clocks and their tree delays
        views = {corner: read_liberty(args.handoff / f"{args.design}_{corner}.lib") for corner in CORNERS}
        clock_rows = list_table(lines, find_line(lines, "Clocks"))
        for row in clock_rows:
            if len(row) != 7:
                raise Unreadable(f"clock row with {len(row)} cells: {row[0]}")
            clock = ports_of(row[0])[0]
            if clock not in pins or places[clock][0] != row[1]:
                faults.append(f"{clock}: pin listed on the {row[1]} edge")
            for corner, cell in zip(CORNERS, row[4:]):
                match = re.fullmatch(r"([\d.]+) to ([\d.]+)", cell)
                if not match:
                    raise Unreadable(f"{clock} tree delay '{cell}'")
                view = views[corner].get(clock, {})
                if "min_clock_tree_path" not in view or "max_clock_tree_path" not in view:
                    raise Unreadable(f"{clock}: no clock tree paths in the {corner} view")
                expected = f"{view['min_clock_tree_path']:.2f} to {view['max_clock_tree_path']:.2f}"
                if cell != expected:
                    faults.append(f"{clock} tree delay at {corner}: {cell}, view {expected}")
        if {ports_of(row[0])[0] for row in clock_rows} != {"core_clk", "cfg_clk", "bc_clk"}:
            faults.append("the clock table does not hold exactly the three clocks")

        match = re.search(r"gives ``core_clk`` a minimum period of\s+([\d.]+) ns", " ".join(lines))
        if not match:
            raise Unreadable("no minimum period sentence")
        period = views[CORNERS[0]].get("core_clk", {}).get("minimum_period")
        if period is None:
            raise Unreadable("no minimum period for core_clk in the slow view")
        if match.group(1) != f"{period:.3f}":
            faults.append(f"core_clk minimum period {match.group(1)} ns, view {period:.3f}")

        # Scan chains
        chains = {}
        for line in args.chains.read_text().splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "lockup":
                chains.setdefault(int(words[1]), []).append(("lockup", words[3]))
            elif len(words) == 5:
                chains.setdefault(int(words[0]), []).append(("flop", words[3]))
            else:
                raise Unreadable(f"scan chain line '{line}'")
        if not chains:
            raise Unreadable(f"{args.chains}: no chain")
        described = set()
        for row in list_table(lines, find_line(lines, "Scan")):
            if len(row) != 3:
                raise Unreadable(f"scan row with {len(row)} cells: {row[0]}")
            match = re.fullmatch(r"(\d+)(?: to (\d+))?", row[0])
            if not match:
                raise Unreadable(f"chain '{row[0]}'")
            numbers = range(int(match.group(1)), int(match.group(2) or match.group(1)) + 1)
            counts = sorted({number(value) for value in re.split(r" or |, ", row[1])})
            for chain in numbers:
                described.add(chain)
                items = chains.get(chain, [])
                flops = sum(1 for kind, _ in items if kind == "flop")
                if flops not in counts:
                    faults.append(f"chain {chain}: {flops} flops, listed {row[1]}")
                order = []
                for kind, name in items:
                    if kind == "lockup":
                        order.append(f"lockup latch ``{name}``")
                    elif order and order[-1][0] == name:
                        order[-1] = (name, order[-1][1] + 1)
                    else:
                        order.append((name, 1))
                clocks = ", ".join(item if isinstance(item, str) else f"``{item[0]}`` ({item[1]:,})" for item in order)
                if len(order) == 1 and row[2] != f"``{order[0][0]}``" and row[2] != clocks:
                    faults.append(f"chain {chain}: clocks {row[2]}, chains file {clocks}")
                if len(order) > 1 and row[2] != clocks:
                    faults.append(f"chain {chain}: clocks {row[2]}, chains file {clocks}")
        if described != set(chains):
            faults.append(f"chains {sorted(described)} described, {sorted(chains)} in the chains file")
    except (OSError, Unreadable, ValueError, KeyError) as error:
        print(f"FAIL integration_notes: cannot be checked: {error}")
        return 1

    for fault in faults:
        print(f"integration_notes: {fault}")
    if faults:
        print(f"FAIL integration_notes: {len(faults)} faults")
        return 1
    print(f"ok integration_notes: {len(pins)} signal pins, {len(clock_rows)} clocks at {len(CORNERS)} corners, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
