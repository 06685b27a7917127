#!/usr/bin/env python3
"""ECO 1: next state of lane 0's booking from random register values.

We simulate the start netlist and the edited one from the same random flop,
input and memory values. While the edit's forced term is high, booked[0] to
booked[7] must take the tunnel's booking as the patched RTL forms it from the
booking, lead, early_booking, earliest and tunnel count registers. Otherwise
they must equal the start netlist's next state.
"""
import argparse
import os
import random
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "COUT", "SUM", "HI", "LO", "GCLK"}
SUPPLIES = {"VPWR", "VGND", "VPB", "VNB"}


def liberty_functions(path):
    text = open(path).read()
    functions = {}
    starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            group = body[pin.end():pin.end() + 3000]
            function = re.search(r'function\s*:\s*"([^"]*)"', group)
            direction = re.search(r'direction\s*:\s*"?(\w+)', group)
            if function and direction and direction.group(1) == "output":
                functions.setdefault(match.group(1), {})[pin.group(1)] = python_expression(function.group(1))
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("&", " & ").replace("|", " | ").replace("^", " ^ ")
    expression = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", expression)
    return re.sub(r"\b([A-Z]\w*)\b", r'v["\1"]', expression)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)", match.group(3)):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        raise SystemExit("eco1_booking: no cells in %s" % path)
    return cells


def is_state(cell):
    kind = cell.split("__")[-1]
    return cell.startswith("sky130_sram") or "df" in kind or "clkp" in kind or kind[:3] in ("dlx", "dlr", "dll")


def state_nets(cells):
    # Flop and latch outputs, clock gate outputs and memory read data
    for cell, pins in cells.values():
        if is_state(cell):
            for pin, net in pins.items():
                if pin in OUTPUTS or pin.startswith("dout"):
                    yield net


class Simulation:
    def __init__(self, cells, functions, width, values):
        self.cells = cells
        self.functions = functions
        self.mask = (1 << width) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.values.update(values)
        self.drivers = {}
        for name, (cell, pins) in cells.items():
            if is_state(cell):
                continue
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    if cell not in functions or pin not in functions[cell]:
                        raise SystemExit("eco1_booking: no function for %s/%s (%s)" % (name, pin, cell))
                    self.drivers[net] = (name, pin)
        self.compiled = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.drivers:
                raise SystemExit("eco1_booking: net %s has no driver and no value" % current)
            name, output = self.drivers[current]
            cell, pins = self.cells[name]
            inputs = [net for pin, net in pins.items() if pin not in OUTPUTS and pin not in SUPPLIES]
            missing = [net for net in inputs if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, output)
            if key not in self.compiled:
                self.compiled[key] = compile(self.functions[cell][output], cell, "eval")
            inputs = {pin: self.values[net] for pin, net in pins.items() if pin not in OUTPUTS and pin not in SUPPLIES}
            self.values[current] = eval(self.compiled[key], {}, {"v": inputs}) & self.mask
            stack.pop()
        return self.values[net]


def flop(cells, register):
    for name, (cell, pins) in cells.items():
        if name.startswith(register + "$") and "df" in cell:
            return pins
    raise SystemExit("eco1_booking: no flop of %s" % register)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start's netlist")
    parser.add_argument("--edited", required=True, help="the edited netlist")
    parser.add_argument("--states", type=int, default=8192)
    parser.add_argument("--seeds", type=int, nargs="+", default=[11, 12, 13])
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"))
    args = parser.parse_args()
    functions = liberty_functions(args.liberty)
    start = read_netlist(args.start)
    edited = read_netlist(args.edited)
    width = args.states
    differing = 0
    forced_states = 0

    for seed in args.seeds:
        generator = random.Random(seed)

        # Free nets: state outputs and primary inputs, the same in both netlists
        free = {}
        for cells in (edited, start):
            driven = set()
            read = set()
            for cell, pins in cells.values():
                for pin, net in pins.items():
                    (driven if pin in OUTPUTS and not is_state(cell) else read).add(net)
            for net in list(state_nets(cells)) + sorted(read - driven):
                if net not in free and not net.startswith("1'b"):
                    free[net] = generator.getrandbits(width)
        after = Simulation(edited, functions, width, free)
        before = Simulation(start, functions, width, free)

        def word(prefix, bits):
            return [after.value(flop(edited, "%s[%d]" % (prefix, bit))["Q"]) for bit in range(bits)]

        booked = word("u_frame_scheduler.booked", 8)
        lead = word("u_frame_scheduler.lead", 8)
        early_booking = word("u_frame_scheduler.early_booking", 8)
        earliest = word("u_frame_scheduler.earliest", 8)
        count = word("u_tunnel.count", 4)
        forced = after.value("eco1_forced")
        forced_states += bin(forced).count("1")

        # Tunnel's booking: header length {count - 1, 2'b11}, behind the later
        # of the booking and the earliest byte
        expected = [0] * 8
        for state in range(width):
            number = lambda bits: sum(((bits[k] >> state) & 1) << k for k in range(len(bits)))
            length = ((number(count) << 2) - 1) & 63
            if number(booked) > number(earliest):
                total = (number(booked) + length + number(lead)) & 255
            else:
                total = (number(early_booking) + length) & 255
            for bit in range(8):
                expected[bit] |= ((total >> bit) & 1) << state

        for bit in range(8):
            register = "u_frame_scheduler.booked[%d]" % bit
            wanted = (expected[bit] & forced) | (before.value(flop(start, register)["D"]) & ~forced & after.mask)
            got = after.value(flop(edited, register)["D"])
            count_bad = bin(got ^ wanted).count("1")
            differing += count_bad
            if count_bad:
                print("eco1_booking: seed %d %s differs in %d of %d states" % (seed, register, count_bad, width))

    total = width * len(args.seeds)
    if not forced_states:
        print("FAIL: eco1 booking: the forced term was never high in %d states" % total)
        return 1
    if differing:
        print("FAIL: eco1 booking: %d register states differ (%d states, %d forced)" % (differing, total, forced_states))
        return 1
    print("ok: eco1 booking: booked[0] to booked[7] match in %d states, %d forced" % (total, forced_states))
    return 0


if __name__ == "__main__":
    sys.exit(main())
