#!/usr/bin/env python3
"""Hand-off views of one revision against its final DEF.

Runs are recorded in runs/handoff_01_views.rst.
"""
import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import same_outline  # noqa: E402

SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
CORNER_RC = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}
CORNER_CONDITIONS = {"ss_100C_1v60": (100.0, 1.60), "tt_025C_1v80": (25.0, 1.80), "ff_n40C_1v95": (-40.0, 1.95)}
MODE_CASE = {"func": "0", "shift": "1"}
GDS_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71}
PIN_DATATYPE, DRAWING_DATATYPE = 16, 20


class Failures(list):
    def add(self, view, text):
        self.append(f"{view}: {text}")


# LEF abstract

def read_lef(path, design):
    """Size, pins (direction, use, rectangles) and obstruction layers of one macro."""
    macro = None
    size = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    in_obs = False
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise same_outline.Unreadable(f"{path}: more than one MACRO")
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": set()}
                pins[words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    obstructions.add(layer)
            elif words[0] == "RECT" and pin is not None:
                numbers = [float(word) for word in words[1:5]]
                pin["rects"].add((layer, round(min(numbers[0], numbers[2]) * 1000), round(min(numbers[1], numbers[3]) * 1000),
                                  round(max(numbers[0], numbers[2]) * 1000), round(max(numbers[1], numbers[3]) * 1000)))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in pins:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                in_obs = False
    if macro != design or size is None:
        raise same_outline.Unreadable(f"{path}: no MACRO {design} with a SIZE")
    return {"size": size, "pins": pins, "obstructions": obstructions}


def met4_straps(path):
    """Met4 stripes of each supply in the DEF's special nets, as rectangles in DEF units."""
    straps = {net: [] for net in SUPPLIES}
    net = None
    inside = False
    wire = re.compile(r"met4 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
    with open(path) as source:
        for line in source:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                found = wire.search(line)
                if found and net in straps:
                    width = int(found.group(1))
                    x1, y1 = int(found.group(2)), int(found.group(3))
                    x2 = x1 if found.group(4) == "*" else int(found.group(4))
                    y2 = y1 if found.group(5) == "*" else int(found.group(5))
                    half = width // 2
                    if x1 == x2:
                        straps[net].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                    else:
                        straps[net].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
    return straps


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def check_lef(path, design, layout, def_path, failures):
    lef = read_lef(path, design)
    die = layout["die"]
    width, height = (die[2] - die[0]) / 1000, (die[3] - die[1]) / 1000
    if abs(lef["size"][0] - width) > 0.0005 or abs(lef["size"][1] - height) > 0.0005:
        failures.add("lef", f"size {lef['size']} against the die {width} x {height}")
    if "met5" in lef["obstructions"]:
        failures.add("lef", "met5 is obstructed, so the chip's mesh cannot pass over the block")

    signal_pins = {name: pin for name, pin in layout["pins"].items() if name not in SUPPLIES}
    for name in sorted(set(signal_pins) - set(lef["pins"])):
        failures.add("lef", f"pin {name} of the DEF is missing")
    for name in sorted(set(lef["pins"]) - set(signal_pins) - set(SUPPLIES)):
        failures.add("lef", f"pin {name} is not in the DEF")
    for name in sorted(set(signal_pins) & set(lef["pins"])):
        shifted = {(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                   for layer, x1, y1, x2, y2 in signal_pins[name]["shapes"]}
        if lef["pins"][name]["rects"] != shifted:
            failures.add("lef", f"pin {name}: shapes differ from the DEF's")
        if lef["pins"][name]["direction"] != signal_pins[name]["direction"]:
            failures.add("lef", f"pin {name}: direction {lef['pins'][name]['direction']} against {signal_pins[name]['direction']}")

    straps = met4_straps(def_path)
    covered = {}
    for net, use in SUPPLIES.items():
        pin = lef["pins"].get(net)
        if pin is None:
            failures.add("lef", f"no pin {net}")
            continue
        if pin["use"] != use:
            failures.add("lef", f"pin {net} has USE {pin['use']}")
        rects = sorted(rect[1:] for rect in pin["rects"] if rect[0] == "met4")
        if len(rects) != len(pin["rects"]):
            failures.add("lef", f"pin {net} has shapes off met4")
        if not straps[net]:
            failures.add("lef", f"the DEF has no met4 strap of {net}")
        for strap in straps[net]:
            moved = (strap[0] - die[0], strap[1] - die[1], strap[2] - die[0], strap[3] - die[1])
            if not any(r[0] <= moved[0] and r[1] <= moved[1] and moved[2] <= r[2] and moved[3] <= r[3] for r in rects):
                failures.add("lef", f"met4 strap of {net} at x {moved[0] / 1000:.3f}, y {moved[1] / 1000:.3f} to "
                                    f"{moved[3] / 1000:.3f} um is not a pin")
        covered[net] = rects
    for power in covered.get("VPWR", []):
        for ground in covered.get("VGND", []):
            if overlap(power, ground):
                failures.add("lef", "VPWR and VGND pins overlap at x {:.3f} to {:.3f}, y {:.3f} to {:.3f} um".format(
                    max(power[0], ground[0]) / 1000, min(power[2], ground[2]) / 1000,
                    max(power[1], ground[1]) / 1000, min(power[3], ground[3]) / 1000))
    return {net: len(rects) for net, rects in covered.items()}


# Liberty

def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    root = ("root", "", {}, [])
    stack = [root]
    token = re.compile(r'\s*(?:(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^;{}]*)\)\s*;)', re.S)
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = token.match(text, position)
        if not match:
            raise same_outline.Unreadable(f"Liberty: cannot read near '{text[position:position + 60].strip()}'")
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(0).strip() == "}":
            stack.pop()
            if not stack:
                raise same_outline.Unreadable("Liberty: unbalanced braces")
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6).strip()
        position = match.end()
    if len(stack) != 1:
        raise same_outline.Unreadable("Liberty: unbalanced braces")
    return root


def liberty_pins(cell):
    """Every bit pin of a cell with its direction and timing groups."""
    pins = {}
    for group in cell[3]:
        if group[0] == "pin":
            pins[group[1]] = group
        elif group[0] == "bus":
            for child in group[3]:
                if child[0] == "pin":
                    pins[child[1]] = child
    return pins


def allowed_without_arcs(config):
    """Ports that the sign-off configuration lists as unread inputs or constant outputs."""
    if config is None:
        return set()
    with open(config, "rb") as source:
        entries = tomllib.load(source).get("allow", [])
    return {name for entry in entries if entry.get("what") in ("unread_input", "constant_output")
            for name in entry.get("names", [])}


def held_ports(path):
    """Ports that an SDC holds constant by case analysis."""
    with open(path) as source:
        return set(re.findall(r"set_case_analysis \S+ \[get_ports \{?([^\s}\]]+)\}?\]", source.read()))


def check_liberty(path, design, corner, signal_pins, allowed, failures):
    view = f"liberty {corner}"
    with open(path) as source:
        root = liberty_groups(source.read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        failures.add(view, "not one library")
        return None
    library = libraries[0]
    temperature, voltage = CORNER_CONDITIONS[corner]
    try:
        if abs(float(library[2].get("nom_temperature", "nan")) - temperature) > 0.01 or \
           abs(float(library[2].get("nom_voltage", "nan")) - voltage) > 0.001:
            failures.add(view, f"conditions {library[2].get('nom_temperature')} C, {library[2].get('nom_voltage')} V")
    except ValueError:
        failures.add(view, "unreadable nom_temperature or nom_voltage")
    cells = [group for group in library[3] if group[0] == "cell"]
    if [cell[1] for cell in cells] != [design]:
        failures.add(view, f"cells {[cell[1] for cell in cells]}, not {design} alone")
        return None
    pins = liberty_pins(cells[0])

    related = set()
    arcs = {}
    for name, pin in pins.items():
        timings = [child for child in pin[3] if child[0] == "timing"]
        arcs[name] = len(timings)
        for timing in timings:
            related.update(timing[2].get("related_pin", "").split())
    for name in sorted(set(signal_pins) - set(pins)):
        failures.add(view, f"port {name} is missing")
    for name in sorted(set(pins) - set(signal_pins)):
        failures.add(view, f"pin {name} is not a port of the DEF")
    without = sorted(name for name in set(signal_pins) & set(pins)
                     if arcs[name] == 0 and name not in related and name not in allowed)
    for name in without:
        failures.add(view, f"port {name} has no timing arc")
    for name in sorted(set(signal_pins) & set(pins)):
        direction = pins[name][2].get("direction")
        expected = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(signal_pins[name]["direction"])
        if direction != expected:
            failures.add(view, f"port {name} is {direction}, not {expected}")
    return sum(arcs.values())


# SPEF

def spef_figures(path, design):
    """Design name, net count and total capacitance of a SPEF."""
    name = None
    nets = 0
    total = 0.0
    unit = None
    with open(path) as source:
        for line in source:
            if line.startswith("*DESIGN "):
                name = line.split()[1].strip('"')
            elif line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"FF": 1e-15, "PF": 1e-12}[words[2].upper()]
            elif line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
    if unit is None:
        raise same_outline.Unreadable(f"{path}: no *C_UNIT")
    return name, nets, total * unit


def check_spef(handoff, design, corners, failures):
    figures = {}
    for corner in corners:
        path = os.path.join(handoff, f"{design}_{corner}.spef")
        name, nets, capacitance = spef_figures(path, design)
        if name != design:
            failures.add(f"spef {corner}", f"design {name}")
        if nets == 0:
            failures.add(f"spef {corner}", "no net")
        figures[corner] = (nets, capacitance)
    counts = {nets for nets, _ in figures.values()}
    if len(counts) != 1:
        failures.add("spef", f"net counts differ between corners: {sorted(counts)}")
    by_rc = {CORNER_RC[corner]: figures[corner][1] for corner in corners if corner in CORNER_RC}
    if {"min", "nom", "max"} <= set(by_rc) and not by_rc["min"] < by_rc["nom"] < by_rc["max"]:
        failures.add("spef", "total capacitance does not rise from the fast to the slow corner's rules: " +
                     ", ".join(f"{rc} {value * 1e12:.1f} pF" for rc, value in by_rc.items()))
    return figures


# SDC, netlist and GDS

def check_sdc(path, mode, failures):
    view = f"sdc {mode}"
    with open(path) as source:
        text = source.read()
    clocks = dict(re.findall(r"create_clock -name (\S+) -period (\S+)", text))
    for clock in ("core_clk", "cfg_clk", "bc_clk"):
        if clock not in clocks:
            failures.add(view, f"no clock {clock}")
    case = re.search(r"set_case_analysis (\S+) \[get_ports \{?scan_en\}?\]", text)
    if not case or case.group(1) != MODE_CASE[mode]:
        failures.add(view, f"scan_en is not held at {MODE_CASE[mode]}")
    if re.search(r"^\s*source\b", text, re.M):
        failures.add(view, "sources another file")
    return clocks


def verilog_ports(path, design):
    """Bit ports of the design's module in a netlist."""
    with open(path) as source:
        text = source.read()
    start = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\(", text)
    if not start:
        raise same_outline.Unreadable(f"{path}: no module {design}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, high, low, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def check_netlist(path, design, signal_pins, failures):
    ports = verilog_ports(path, design)
    signal = {name for name in ports if name not in SUPPLIES}
    for name in sorted(set(signal_pins) - signal):
        failures.add("netlist", f"port {name} is missing")
    for name in sorted(signal - set(signal_pins)):
        failures.add("netlist", f"port {name} is not in the DEF")
    return len(signal)


def check_gds(path, design, layout, failures):
    try:
        import klayout.db as db
    except ImportError:
        failures.add("gds", "the klayout module is missing, so the GDS was not read")
        return None
    gds = db.Layout()
    gds.read(path)
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [design]:
        failures.add("gds", f"top cells {tops}, not {design} alone")
        return None
    top = gds.cell(design)
    box = top.dbbox()
    die = [value / 1000 for value in layout["die"]]
    if box.left < die[0] - 0.001 or box.bottom < die[1] - 0.001 or box.right > die[2] + 0.001 or box.top > die[3] + 0.001:
        failures.add("gds", f"shapes reach outside the die: {box}")
    labels = set()
    for index in gds.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    for name in sorted(set(layout["pins"]) - labels):
        failures.add("gds", f"no label {name}")

    # A pin drawn only on the pin datatype can leave the chip's wires short of it.
    regions = {}
    for name, pin in sorted(layout["pins"].items()):
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            box = db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000).to_itype(gds.dbu)
            for datatype in (PIN_DATATYPE, DRAWING_DATATYPE):
                key = (GDS_LAYERS[layer], datatype)
                if key not in regions:
                    index = gds.find_layer(*key)
                    regions[key] = db.Region() if index is None else db.Region(top.shapes(index))
                if (regions[key] & db.Region(box)).area() != box.area():
                    failures.add("gds", f"pin {name} is not covered on {layer} datatype {datatype}")
    return len(labels)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the revision")
    parser.add_argument("--design", default="packetizer")
    parser.add_argument("--corners", nargs="+", default=list(CORNER_RC))
    parser.add_argument("--modes", nargs="+", default=list(MODE_CASE))
    parser.add_argument("--allow", help="sign-off configuration whose unread inputs and constant outputs may have no arc")
    parser.add_argument("--no-gds", action="store_true", help="leave the GDS unread")
    args = parser.parse_args()

    failures = Failures()
    design = args.design
    folder = args.handoff
    expected = [f"{design}.gds", f"{design}.lef", f"{design}.v"]
    expected += [f"{design}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
    expected += [f"{design}_{mode}.sdc" for mode in args.modes]
    missing = [name for name in expected if not os.path.isfile(os.path.join(folder, name))
               or os.path.getsize(os.path.join(folder, name)) == 0]
    if missing:
        print(f"handoff_views: FAIL, missing or empty: {', '.join(missing)}")
        return 1

    try:
        layout = same_outline.read_def(args.def_file)
        signal_pins = {name: pin for name, pin in layout["pins"].items() if name not in SUPPLIES}
        power = check_lef(os.path.join(folder, f"{design}.lef"), design, layout, args.def_file, failures)
        print(f"handoff_views: lef, {len(signal_pins)} signal pins, met4 pin shapes " +
              ", ".join(f"{net} {count}" for net, count in power.items()))
        # The timing views come from the func constraints, so a port that they
        # hold constant has no arc.
        held = held_ports(os.path.join(folder, f"{design}_func.sdc"))
        allowed = allowed_without_arcs(args.allow) | held
        print(f"handoff_views: held constant in func, so without arcs: {', '.join(sorted(held)) or 'none'}")
        for corner in args.corners:
            arcs = check_liberty(os.path.join(folder, f"{design}_{corner}.lib"), design, corner, signal_pins, allowed, failures)
            print(f"handoff_views: liberty {corner}, {arcs} timing groups")
        for corner, (nets, capacitance) in check_spef(folder, design, args.corners, failures).items():
            print(f"handoff_views: spef {corner}, {nets} nets, {capacitance * 1e12:.1f} pF in all")
        for mode in args.modes:
            clocks = check_sdc(os.path.join(folder, f"{design}_{mode}.sdc"), mode, failures)
            print(f"handoff_views: sdc {mode}, clocks " + ", ".join(f"{name} {period}" for name, period in sorted(clocks.items())))
        ports = check_netlist(os.path.join(folder, f"{design}.v"), design, signal_pins, failures)
        print(f"handoff_views: netlist, {ports} signal port bits")
        if not args.no_gds:
            labels = check_gds(os.path.join(folder, f"{design}.gds"), design, layout, failures)
            print(f"handoff_views: gds, {labels} labels")
    except (same_outline.Unreadable, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"handoff_views: FAIL, cannot read: {error}")
        return 2

    for line in failures:
        print(f"handoff_views: {line}")
    if failures:
        print(f"handoff_views: FAIL, {len(failures)} faults in {folder}")
        return 1
    print(f"handoff_views: ok, {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
