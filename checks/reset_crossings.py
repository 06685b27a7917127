#!/usr/bin/env python3
"""Reset crossing check: every register, SRAM input and clock-gate enable must see a reset only on an edge of its own clock group.

The RTL is read with Yosys, flattened and held in functional mode (test_mode
and scan_en at 0 unless --constant says otherwise). The clocks of one
--synchronous list form one clock group, every other clock of design.json is a
group of its own, and a flop's clock is traced through clock gates, buffers
and inverters to its port.

Reset events. The asynchronous inputs of a flop F are traced back through
combinational logic. A reset port P gives the event P, asynchronous to every
clock. A flop G gives an edge of G's clock group, and also E(G) when G has
asynchronous inputs, because G then changes when they assert. Any other port,
a black-box output or a loop is an error.

Sinks. A flop's D, EN and SRST inputs, an SRAM macro's inputs and a clock
gate's GATE input are sinks, in the group of their clock. E(S) of a flop is
its own E(F). E(S) of a clock gate holds the events that clear every flop
behind it asynchronously, and is empty when it clocks an SRAM or a flop
without them.

Findings. The fan-in of each sink is traced through combinational cells to
flops, black boxes and ports. A flop F with asynchronous inputs gives a
finding for each event of E(F) that is neither an edge of the sink's group nor
in E(S), and a reset port P gives one unless P is in E(S). Other ports are
timed by the constraints. The first stage (stage1) of a synchronizer or
reset_synchronizer samples an asynchronous input by design, so its findings
are only counted.

Exit status 0 means the analysis ran to its end with no finding, 1 that it
found some, and 2 that it could not run or met something it does not know.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FIRST_STAGE_MODULES = ("synchronizer", "reset_synchronizer")
FIRST_STAGE_FLOP = "stage1"
CELL_LIBRARY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_LIBRARY = "sky130A/libs.ref/sky130_sram_macros/lib/{macro}_TT_1p8V_25C.lib"
CLOCK_GATE_CELL = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
YOSYS_SECONDS = 300


class Incomplete(Exception):
    pass


# Flops: clock pin, asynchronous pins, synchronous single pins, per-bit data pins
FLOPS = {
    "$dff":    ("CLK", [], [], ["D"]),
    "$dffe":   ("CLK", [], ["EN"], ["D"]),
    "$adff":   ("CLK", ["ARST"], [], ["D"]),
    "$adffe":  ("CLK", ["ARST"], ["EN"], ["D"]),
    "$aldff":  ("CLK", ["ALOAD", "AD"], [], ["D"]),
    "$aldffe": ("CLK", ["ALOAD", "AD"], ["EN"], ["D"]),
    "$sdff":   ("CLK", [], ["SRST"], ["D"]),
    "$sdffe":  ("CLK", [], ["SRST", "EN"], ["D"]),
    "$sdffce": ("CLK", [], ["SRST", "EN"], ["D"]),
    "$dffsr":  ("CLK", ["SET", "CLR"], [], ["D"]),
    "$dffsre": ("CLK", ["SET", "CLR"], ["EN"], ["D"]),
}

# Combinational cells by the way an output bit depends on the inputs
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
PREFIX = {"$add", "$sub", "$neg", "$mul"}
WHOLE = {"$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$div", "$mod",
         "$divfloor", "$modfloor", "$pow", "$lut", "$sop"}
SINGLE_BIT = {"$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$logic_not",
              "$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_xor",
              "$reduce_xnor", "$reduce_bool"}
GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
         "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"}
CLOCK_BUFFERS = {"$buf", "$pos", "$not", "$_BUF_", "$_NOT_"}


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    if isinstance(value, str):
        if not re.fullmatch(r"[01]+", value):
            raise Incomplete(f"parameter {name} of {cell['type']} is {value!r}")
        return int(value, 2)
    return int(value)


# Flattened cell name to a hierarchical name
def clean(name):
    return name.replace("$flatten\\", "").replace("\\", "").replace("$driver$", "")


class Netlist:
    def __init__(self, netlist, top, reset_ports, clock_ports, constants):
        if top not in netlist["modules"]:
            raise Incomplete(f"top {top} is missing from the netlist")
        module = netlist["modules"][top]
        self.cells = module["cells"]
        self.reset_ports = reset_ports
        self.clock_ports = clock_ports
        self.driver = {}
        self.ports = {}

        # Ports and drivers
        for name, port in module["ports"].items():
            self.ports[name] = port
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drive(bit, ("port", name, index))
            elif port["direction"] != "output":
                raise Incomplete(f"port {name} is {port['direction']}")
        for name in list(reset_ports) + list(clock_ports):
            port = self.ports.get(name)
            if not port or port["direction"] != "input" or len(port["bits"]) != 1:
                raise Incomplete(f"{name} is not a one-bit input of {top}")
            if not isinstance(port["bits"][0], int):
                raise Incomplete(f"{name} is tied to a constant")
        for name in constants:
            if name in self.ports:
                raise Incomplete(f"functional constant {name} is still a port")

        self.flops = {}
        self.clock_gates = {}
        self.srams = {}
        self.scopes = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind == "$scopeinfo":
                path = cell["attributes"].get("hdlname", "").replace(" ", ".")
                self.scopes[path] = cell["attributes"].get("module", "").split("$")[0]
                continue
            if kind in FLOPS:
                self.flops[name] = cell
            elif CLOCK_GATE_CELL.match(kind):
                self.clock_gates[name] = cell
            elif kind.startswith("sky130_sram_"):
                self.srams[name] = cell
            elif not (kind in BITWISE or kind in PREFIX or kind in WHOLE or kind in SINGLE_BIT
                      or kind in GATES or kind in {"$mux", "$pmux", "$bmux", "$demux", "$bwmux"}):
                raise Incomplete(f"cell {clean(name)} has the unknown type {kind}")
            directions = cell.get("port_directions")
            if directions is None or set(directions) != set(cell["connections"]):
                raise Incomplete(f"cell {clean(name)} ({kind}) has no port directions")
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    for index, bit in enumerate(bits):
                        self.drive(bit, ("cell", name, pin, index))
                elif directions[pin] != "input":
                    raise Incomplete(f"pin {pin} of {clean(name)} is {directions[pin]}")
        for name, cell in self.clock_gates.items():
            if set(cell["connections"]) != {"CLK", "GATE", "SCE", "GCLK"}:
                raise Incomplete(f"clock gate {clean(name)} has pins {sorted(cell['connections'])}")
        for name, cell in self.srams.items():
            for pin in cell["connections"]:
                if not re.fullmatch(r"[a-z]+[0-9]", pin):
                    raise Incomplete(f"SRAM {clean(name)} pin {pin} names no port")

    def drive(self, bit, source):
        if isinstance(bit, str):
            return
        if bit in self.driver:
            raise Incomplete(f"net {bit} has two drivers, {self.driver[bit]} and {source}")
        self.driver[bit] = source

    def first_stage(self, name):
        scope, _, local = clean(name).rpartition(".")
        return local == FIRST_STAGE_FLOP and self.scopes.get(scope) in FIRST_STAGE_MODULES

    def has_async(self, name):
        return bool(FLOPS[self.flops[name]["type"]][1])

    # Combinational dependencies of one output bit
    def inputs(self, name, pin, index):
        cell = self.cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        a = pins.get("A", [])
        b = pins.get("B", [])

        def extended(bits, signed):
            if index < len(bits):
                return [bits[index]]
            return [bits[-1]] if signed and bits else []

        if kind in BITWISE:
            result = extended(a, parameter(cell, "A_SIGNED"))
            if kind not in {"$not", "$pos", "$buf"}:
                result += extended(b, parameter(cell, "B_SIGNED"))
            return result
        if kind in PREFIX:
            return (a[:index + 1] if index < len(a) else a) + (b[:index + 1] if index < len(b) else b)
        if kind in WHOLE:
            return [bit for key, bits in pins.items() if key != "Y" for bit in bits]
        if kind in SINGLE_BIT:
            return a + b if index == 0 else []
        if kind == "$mux":
            select = pins["S"][0]
            if select == "0":
                return [a[index]]
            if select == "1":
                return [b[index]]
            return [a[index], b[index], select]
        if kind == "$bwmux":
            return [a[index], b[index], pins["S"][index]]
        if kind == "$pmux":
            width = len(a)
            select = pins["S"]
            if all(bit in ("0", "1") for bit in select):
                chosen = [k for k, bit in enumerate(select) if bit == "1"]
                return [b[k * width + index] for k in chosen] if chosen else [a[index]]
            return [a[index]] + [b[k * width + index] for k in range(len(select))] + list(select)
        if kind == "$bmux":
            width = len(pins["Y"])
            select = pins["S"]
            if all(bit in ("0", "1") for bit in select):
                return [a[int("".join(reversed(select)), 2) * width + index]]
            return [a[k * width + index] for k in range(len(a) // width)] + list(select)
        if kind == "$demux":
            width = len(a)
            select = pins["S"]
            if all(bit in ("0", "1") for bit in select):
                return [a[index % width]] if index // width == int("".join(reversed(select)), 2) else []
            return [a[index % width]] + list(select)
        if kind in GATES:
            if kind in {"$_MUX_", "$_NMUX_"} and pins["S"][0] in ("0", "1"):
                return [pins["B" if pins["S"][0] == "1" else "A"][0]]
            return [bits[0] for key, bits in pins.items() if key != "Y"]
        raise Incomplete(f"cell {clean(name)} of type {kind} drives {pin}")

    # Cone of a set of bits, down to flops, black boxes and ports
    def cone(self, roots, leaf, memo):
        for root in roots:
            self.cone_bit(root, leaf, memo)
        return frozenset().union(*(memo.get(root, frozenset()) for root in roots if not isinstance(root, str)))

    def cone_bit(self, root, leaf, memo):
        if isinstance(root, str) or root in memo:
            return
        stack = [[root, None]]
        path = set()
        while stack:
            frame = stack[-1]
            bit = frame[0]
            if bit in memo:
                stack.pop()
                continue
            if frame[1] is None:
                source = self.driver.get(bit)
                if source is None:
                    raise Incomplete(f"net {bit} has no driver")
                if source[0] == "cell" and self.cells[source[1]]["type"] not in FLOPS \
                        and source[1] not in self.clock_gates and source[1] not in self.srams:
                    deps = [d for d in self.inputs(source[1], source[2], source[3]) if not isinstance(d, str)]
                    frame[1] = deps
                    path.add(bit)
                    for dep in deps:
                        if dep in path:
                            raise Incomplete(f"combinational loop through {self.name_of(dep)}")
                        if dep not in memo:
                            stack.append([dep, None])
                    continue
                memo[bit] = leaf(source)
                stack.pop()
                continue
            memo[bit] = intern(frozenset().union(*(memo[dep] for dep in frame[1])))
            path.discard(bit)
            stack.pop()

    def name_of(self, bit):
        source = self.driver.get(bit)
        if source and source[0] == "port":
            return source[1]
        if source:
            return f"{clean(source[1])}.{source[2]}[{source[3]}]"
        return f"net {bit}"

    # Clock of a clock pin, with the clock gates on the way
    def clock(self, bit, what):
        gates = []
        while True:
            if isinstance(bit, str):
                raise Incomplete(f"clock of {what} is the constant {bit}")
            source = self.driver.get(bit)
            if source is None:
                raise Incomplete(f"clock of {what} has no driver")
            if source[0] == "port":
                if source[1] not in self.clock_ports:
                    raise Incomplete(f"clock of {what} comes from {source[1]}, which is no clock")
                return source[1], gates
            name, pin, index = source[1], source[2], source[3]
            kind = self.cells[name]["type"]
            if name in self.clock_gates and pin == "GCLK":
                gates.append(name)
                bit = self.cells[name]["connections"]["CLK"][0]
            elif kind in CLOCK_BUFFERS or kind in {"$mux", "$_MUX_"}:
                choices = [d for d in self.inputs(name, pin, index)]
                if len(choices) != 1:
                    raise Incomplete(f"clock of {what} passes through {clean(name)} ({kind})")
                bit = choices[0]
            else:
                raise Incomplete(f"clock of {what} passes through {clean(name)} ({kind})")


INTERNED = {}


def intern(value):
    return INTERNED.setdefault(value, value)


def event_text(event):
    return f"edge of {event[1]}" if event[0] == "edge" else event[1]


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def fail(message):
    print(f"reset_crossings: ERROR: {message}")
    print("reset_crossings: FAIL, the analysis did not run to its end")
    sys.exit(2)


def run_yosys(design_path, design, build, constants):
    yosys = shutil.which("yosys")
    if not yosys:
        raise Incomplete("yosys is not installed")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Incomplete("PDK_ROOT is not set")

    # The description of a patched copy gives its paths from the project root.
    def located(name):
        path = design_path.parent / name
        return path if path.exists() or not (ROOT / name).exists() else ROOT / name

    top = design["top"]
    files = [located(name) for name in design["files"]]
    includes = [located(name) for name in design.get("inc", [])]
    libraries = [Path(pdk) / CELL_LIBRARY]
    libraries += [Path(pdk) / SRAM_LIBRARY.format(macro=macro) for macro in design.get("macros", [])]
    missing = [str(path) for path in files + libraries if not path.is_file()]
    if missing:
        raise Incomplete(f"missing {', '.join(missing)}")

    build.mkdir(parents=True, exist_ok=True)
    netlist = build / "netlist.json"
    log = build / "yosys.log"
    netlist.unlink(missing_ok=True)
    # The clock gate and the SRAMs come in as black boxes from the kit's Liberty.
    lines = [f"read_liberty -lib {path}" for path in libraries]
    lines.append(" ".join(["read_slang --ignore-assertions --keep-hierarchy --top", top]
                          + [f"-I {path}" for path in includes] + [str(path) for path in files]))
    lines += [f"hierarchy -check -top {top}", "proc", "flatten"]

    # Functional mode
    lines += [f"delete -port {top}/w:{name}" for name in constants]
    lines.append(f"cd {top}")
    lines += [f"connect -nounset -set {name} 1'b{value}" for name, value in constants.items()]
    lines += ["cd", "opt_expr", "check -assert", f"write_json {netlist}"]
    script = build / "reset_crossings.ys"
    script.write_text("\n".join(lines) + "\n")
    try:
        result = subprocess.run([yosys, "-q", "-l", str(log), "-s", str(script)], capture_output=True,
                                text=True, timeout=YOSYS_SECONDS)
    except subprocess.TimeoutExpired:
        raise Incomplete(f"yosys took over {YOSYS_SECONDS} s")
    text = log.read_text(errors="replace") if log.is_file() else ""
    if result.returncode != 0 or not netlist.is_file():
        errors = [line for line in (text + result.stdout + result.stderr).splitlines()
                  if re.search(r"\berror\b", line, re.IGNORECASE)]
        errors = list(dict.fromkeys(errors))
        raise Incomplete(f"yosys failed (exit {result.returncode}, log {log}): " + " | ".join(errors[:5]))
    warnings = [line for line in text.splitlines() if line.startswith("Warning:")]
    return json.loads(netlist.read_text()), warnings


def analyse(netlist, design, groups_of, constants):
    top = design["top"]
    reset_ports = [design["reset"]["port"]] + [item["port"] for item in design.get("more_resets", [])]
    clock_ports = list(groups_of)
    circuit = Netlist(netlist, top, reset_ports, clock_ports, constants)

    # Clocks
    flop_group = {}
    gate_loads = defaultdict(list)
    for name, cell in circuit.flops.items():
        clock_pin = FLOPS[cell["type"]][0]
        port, gates = circuit.clock(cell["connections"][clock_pin][0], clean(name))
        flop_group[name] = groups_of[port]
        for gate in gates:
            gate_loads[gate].append(("flop", name))
    sram_group = {}
    for name, cell in circuit.srams.items():
        for pin, bits in cell["connections"].items():
            if re.fullmatch(r"clk[0-9]", pin):
                port, gates = circuit.clock(bits[0], f"{clean(name)}.{pin}")
                sram_group[(name, pin[-1])] = groups_of[port]
                for gate in gates:
                    gate_loads[gate].append(("sram", name))
    gate_group = {}
    for name, cell in circuit.clock_gates.items():
        port, _ = circuit.clock(cell["connections"]["CLK"][0], clean(name))
        gate_group[name] = groups_of[port]

    # Reset events of every flop bit
    raw_memo = {}
    events = {}

    def raw_leaf(source):
        return frozenset([source])

    def flop_events(name, index, trail=()):
        key = (name, index)
        if key in events:
            return events[key]
        if key in trail:
            raise Incomplete(f"the reset of {clean(name)} depends on itself")
        cell = circuit.flops[name]
        found = set()
        roots = []
        for pin in FLOPS[cell["type"]][1]:
            bits = cell["connections"][pin]
            roots.append(bits[index] if len(bits) > 1 else bits[0])
        for source in circuit.cone(roots, raw_leaf, raw_memo):
            if source[0] == "port":
                if source[1] not in reset_ports:
                    raise Incomplete(f"the reset of {clean(name)} comes from port {source[1]}")
                found.add(("async", source[1]))
            elif source[1] in circuit.flops:
                found.add(("edge", flop_group[source[1]]))
                if circuit.has_async(source[1]):
                    found |= flop_events(source[1], source[3], trail + (key,))
            else:
                raise Incomplete(f"the reset of {clean(name)} comes from {clean(source[1])}.{source[2]}")
        events[key] = frozenset(found)
        return events[key]

    flop_bits = 0
    for name, cell in circuit.flops.items():
        for index in range(len(cell["connections"]["Q"])):
            flop_events(name, index)
            flop_bits += 1

    # Sources in the data cones
    def data_leaf(source):
        if source[0] == "port":
            return intern(frozenset([("port", source[1])])) if source[1] in reset_ports else frozenset()
        name = source[1]
        if name in circuit.flops and circuit.has_async(name):
            return intern(frozenset([("flop", clean(name), events[(name, source[3])])]))
        return frozenset()

    data_memo = {}
    sinks = []
    for name, cell in circuit.flops.items():
        _, _, single, data = FLOPS[cell["type"]]
        for index in range(len(cell["connections"]["Q"])):
            roots = [cell["connections"][pin][index] for pin in data] + [cell["connections"][pin][0] for pin in single]
            sinks.append((clean(name), "register", flop_group[name], events[(name, index)],
                          circuit.first_stage(name), roots))
    for name, cell in circuit.srams.items():
        for (sram, port), group in sram_group.items():
            if sram != name:
                continue
            for pin, bits in sorted(cell["connections"].items()):
                if pin[-1] == port and not pin.startswith("clk") and cell["port_directions"][pin] == "input":
                    for bit in bits:
                        sinks.append((f"{clean(name)}.{pin}", "SRAM input", group, frozenset(), False, [bit]))
    for name, cell in circuit.clock_gates.items():
        cleared = None
        for kind, load in gate_loads[name]:
            if kind == "sram":
                load_events = frozenset()
            else:
                width = len(circuit.flops[load]["connections"]["Q"])
                load_events = frozenset.intersection(*(events[(load, index)] for index in range(width)))
            cleared = load_events if cleared is None else cleared & load_events
        sinks.append((clean(name), "clock gate enable", gate_group[name], cleared or frozenset(), False,
                      cell["connections"]["GATE"]))

    findings = defaultdict(int)
    exempt = defaultdict(int)
    for sink, kind, group, cleared, first, roots in sinks:
        seen = set()
        for source in circuit.cone(roots, data_leaf, data_memo):
            if source[0] == "port":
                pairs = [(source[1], ("async", source[1]))]
            else:
                pairs = [(source[1], event) for event in source[2]]
            for source_name, event in pairs:
                if event == ("edge", group) or event in cleared:
                    continue
                seen.add((source_name, event))
        for source_name, event in seen:
            target = exempt if first else findings
            target[(sink, kind, group, source_name, event)] += 1

    return circuit, findings, exempt, events, flop_bits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--build", default=str(ROOT / "build/packetizer/checks/reset_crossings"))
    parser.add_argument("--synchronous", action="append", metavar="CLOCK,CLOCK",
                        help="clocks of one synchronous group (default core_clk,cfg_clk)")
    parser.add_argument("--constant", action="append", metavar="PORT=VALUE",
                        help="port held in functional mode (default test_mode=0 and scan_en=0)")
    args = parser.parse_args()

    try:
        design_path = Path(args.design).resolve()
        if not design_path.is_file():
            raise Incomplete(f"{args.design} is missing")
        design = json.loads(design_path.read_text())
        for key in ("top", "files", "clocks", "reset"):
            if key not in design:
                raise Incomplete(f"{args.design} has no {key}")

        # Clock groups
        clocks = [clock["port"] for clock in design["clocks"]]
        groups_of = {}
        for spec in args.synchronous or ["core_clk,cfg_clk"]:
            members = [name for name in spec.split(",") if name]
            for name in members:
                if name not in clocks:
                    raise Incomplete(f"--synchronous names {name}, which is no clock of the design")
                if name in groups_of:
                    raise Incomplete(f"{name} is in two synchronous groups")
                groups_of[name] = "+".join(members)
        for name in clocks:
            groups_of.setdefault(name, name)

        # Functional constants
        constants = {}
        for item in args.constant or ["test_mode=0", "scan_en=0"]:
            name, _, value = item.partition("=")
            if not re.fullmatch(r"\w+", name) or value not in ("0", "1"):
                raise Incomplete(f"--constant {item} is not PORT=0 or PORT=1")
            constants[name] = value

        netlist, warnings = run_yosys(design_path, design, Path(args.build), constants)
        circuit, findings, exempt, events, flop_bits = analyse(netlist, design, groups_of, constants)
    except Incomplete as error:
        fail(error)
    except (KeyError, IndexError, ValueError, TypeError) as error:
        fail(f"unexpected netlist or design item: {error!r}")

    for line in warnings:
        print(f"reset_crossings: yosys {line}")

    # Reset events by flop count
    tally = defaultdict(int)
    for key, found in events.items():
        if found:
            tally[found] += 1
    for found, count in sorted(tally.items(), key=lambda item: -item[1]):
        print(f"reset_crossings: {count} flop bits cleared on {', '.join(sorted(map(event_text, found)))}")

    for (sink, kind, group, source, event), bits in sorted(findings.items()):
        print(f"finding: {sink} ({kind}, {group}) <- {source} on {event_text(event)}, {plural(bits, 'bit')}")

    sinks = {key[0] for key in findings}
    print(f"reset_crossings: {flop_bits} flop bits, {len(circuit.srams)} SRAMs, "
          f"{len(circuit.clock_gates)} clock gates; {len(exempt)} first-stage samples exempt "
          f"({sum(exempt.values())} bits)")
    if findings:
        print(f"reset_crossings: FAIL, {len(findings)} findings on {len(sinks)} sinks "
              f"({sum(findings.values())} sink bits)")
        sys.exit(1)
    print("reset_crossings: ok, no finding")


if __name__ == "__main__":
    main()
