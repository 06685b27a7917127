#!/usr/bin/env python3
"""Port slacks of a revision's Liberty views against flat timing of its netlist and SPEF.

Runs are recorded in runs/handoff_01_views.rst.
"""
import argparse
import os
import re
import sys

KEPT = re.compile(r"^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_load|"
                  r"set_input_delay|set_output_delay)\b")
REFERENCE = re.compile(r"\s-reference_pin \[get_pins \{[^}]*\}\]")


def prepare(args):
    """A chip-level wrapper around the block and its ports' constraints, clocks ideal at the pins."""
    with open(os.path.join(args.handoff, f"{args.design}.v")) as source:
        text = source.read()
    start = re.search(r"\bmodule\s+" + re.escape(args.design) + r"\s*\(", text)
    if not start:
        sys.exit(f"liberty_vs_flat: no module {args.design} in the netlist")
    body = text[start.end():text.index("endmodule", start.end())]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);", body, re.M)
    ports = []
    lines = []
    for direction, width, names in declarations:
        for name in names.split(","):
            ports.append(name.strip())
            lines.append(f"  {direction} {width or ''}{name.strip()};")
    if not ports:
        sys.exit("liberty_vs_flat: the block has no ports")
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "wrapper.v"), "w") as out:
        out.write(f"module {args.design}_top ({', '.join(ports)});\n")
        out.write("\n".join(lines) + "\n")
        out.write(f"  {args.design} u_block ({', '.join(f'.{port}({port})' for port in ports)});\n")
        out.write("endmodule\n")

    # Port budgets lose their reference register, so both timings count from the clock pins.
    kept = 0
    with open(os.path.join(args.handoff, f"{args.design}_func.sdc")) as source, \
            open(os.path.join(args.work, "wrapper.sdc"), "w") as out:
        for line in source:
            if KEPT.match(line) and not line.rstrip().endswith("\\"):
                out.write(REFERENCE.sub("", line))
                kept += 1
    if kept == 0:
        sys.exit("liberty_vs_flat: no constraint taken from the func SDC")
    print(f"liberty_vs_flat: wrapper of {len(ports)} ports, {kept} constraints")
    return 0


def read_slacks(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) != 3:
                sys.exit(f"liberty_vs_flat: unreadable line in {path}: {line.strip()}")
            slacks[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
    if not slacks:
        sys.exit(f"liberty_vs_flat: no slack in {path}")
    return slacks


def compare(args):
    model = read_slacks(args.model)
    flat = read_slacks(args.flat)
    faults = []
    worst = {}
    for key in sorted(set(model) | set(flat)):
        one, other = model.get(key), flat.get(key)
        if one is None or other is None:
            if one is not other:
                faults.append(f"{key[0]} {key[1]}: model {one}, flat {other}")
            continue
        difference = one - other
        if key[1] not in worst or abs(difference) > abs(worst[key[1]][0]):
            worst[key[1]] = (difference, key[0])
        if abs(difference) > args.tolerance:
            faults.append(f"{key[0]} {key[1]}: model {one:+.3f}, flat {other:+.3f} ns")
    for kind, (difference, port) in sorted(worst.items()):
        print(f"liberty_vs_flat: {args.corner} {kind}, largest model minus flat {difference:+.3f} ns at {port}")
    for line in faults[:20]:
        print(f"liberty_vs_flat: {args.corner} {line}")
    if faults:
        print(f"liberty_vs_flat: FAIL, {len(faults)} port slacks differ by more than {args.tolerance} ns or have no path on one side")
        return 1
    print(f"liberty_vs_flat: ok, {args.corner}, {len(model)} port slacks within {args.tolerance} ns")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--handoff", required=True)
    first.add_argument("--design", default="packetizer")
    first.add_argument("--work", required=True)
    second = commands.add_parser("compare")
    second.add_argument("--model", required=True)
    second.add_argument("--flat", required=True)
    second.add_argument("--corner", required=True)
    second.add_argument("--tolerance", type=float, default=0.03)
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
