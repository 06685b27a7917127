#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists, as edits for flow/eco_apply.tcl.

compare: copies of the start and new netlists in which registers pair by name,
for the equivalence checker's list of points that differ.
edits: nets of the start database whose readers move to a new value, and the
cones of the other registers that differ, copied from the new netlist, with
every net that the start database already computes taken from there.
"""

import argparse
import fnmatch
import json
import random
import re
import sys
import threading
from collections import defaultdict

# Register names carry the inferred type after a '$', which can change with the RTL.
REGISTER_SUFFIX = re.compile(r'\$_[A-Za-z0-9_]+_$')
DRIVE = re.compile(r'_[0-9]+$')
SEQUENTIAL = re.compile(r'__(s?e?df|s?dlclkp|dlx|dlr|sdlx)')
REPEATERS = {'buf', 'clkbuf', 'inv', 'clkinv', 'bufbuf', 'clkdlybuf4s25', 'clkdlybuf4s50',
             'dlygate4sd1', 'dlygate4sd2', 'dlygate4sd3'}
INVERTERS = {'inv', 'clkinv'}
SCAN_TWINS = {'dfxtp': 'sdfxtp', 'dfrtp': 'sdfrtp', 'dfstp': 'sdfstp', 'edfxtp': 'sedfxtp',
              'dfrtn': 'sdfrtn', 'dfbbn': 'sdfbbn', 'dfxbp': 'sdfxbp', 'dfrbp': 'sdfrbp'}
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
# A net whose value is one (or zero) in fewer patterns than this is too lopsided
# for its simulated value to name it, as two such functions can agree by chance.
LEAST_MINORITY = 16


def register_base(name):
    return REGISTER_SUFFIX.sub('', name)


def cell_function(master):
    """nand2 for sky130_fd_sc_hd__nand2_4; scan twins fold onto their plain flop."""
    base = DRIVE.sub('', master.split('__')[-1])
    for plain, twin in SCAN_TWINS.items():
        if base == twin:
            return plain
    return base


# Views
def read_masters(lefs):
    """Pin directions of each master; CLOCK marks a sequential cell's clock input."""
    masters = {}
    for path in lefs:
        master = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'MACRO':
                master = fields[1]
                masters[master] = [bool(SEQUENTIAL.search(master)), {}]
            elif master is None:
                continue
            elif fields[0] == 'CLASS' and fields[1] == 'BLOCK':
                masters[master][0] = True
            elif fields[0] == 'PIN':
                pin = fields[1]
                masters[master][1][pin] = 'INPUT'
            elif fields[0] == 'DIRECTION' and pin:
                masters[master][1][pin] = fields[1]
            elif fields[0] == 'USE' and pin and fields[1] in ('POWER', 'GROUND'):
                del masters[master][1][pin]
                pin = None
            elif fields[0] == 'USE' and pin and fields[1] == 'CLOCK' and masters[master][0]:
                masters[master][1][pin] = 'CLOCK'
            elif fields[0] == 'END' and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif fields[0] == 'END' and len(fields) > 1 and fields[1] == master:
                master = None
    for master, (sequential, pins) in masters.items():
        if sequential:
            for pin in pins:
                if re.fullmatch(r'clk[0-9]', pin):
                    pins[pin] = 'CLOCK'
    if not masters:
        sys.exit('eco_diff: no masters in %s' % ' '.join(lefs))
    return masters


def read_functions(liberty):
    """Output functions of the combinational cells, as Python expressions over pin names."""
    functions = defaultdict(dict)
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1)
            text = text.replace('!', '~').replace('+', '|').replace('*', '&')
            text = re.sub(r'(?<=[\w)])\s+(?=[\w(~])', ' & ', text)
            functions[cell][pin] = compile(text, cell + '.' + pin, 'eval')
    return functions


# Netlist reader
TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+\'[bBhHdD][0-9a-fA-FxXzZ]+|[{},]')


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return re.sub(r'\s+', '', name)


def expression_bits(text):
    """Nets of a connection, most significant first."""
    bits = []
    for token in TOKEN.findall(text):
        if token in '{},':
            continue
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]
            number = int(value[1:], base)
            bits += ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]
        else:
            bits.append(clean(token))
    return bits


def split_connections(text):
    """Pairs of (pin, expression) from '.A(x), .B({y, z})'."""
    pairs = []
    position = 0
    while True:
        start = text.find('.', position)
        if start < 0:
            return pairs
        open_at = text.find('(', start)
        pin = text[start + 1:open_at].strip()
        depth = 0
        index = open_at
        while index < len(text):
            char = text[index]
            if char == '\\':
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if char == '(':
                depth += 1
            elif char == ')':
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pairs.append((pin, text[open_at + 1:index]))
        position = index + 1


def statements(body):
    statement = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == '\\':
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            statement.append(body[index:end] + ' ')
            index = end
            continue
        if char == ';':
            text = ''.join(statement).strip()
            if text:
                yield text
            statement = []
        else:
            statement.append(char)
        index += 1


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.readers = defaultdict(list)
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]
        for statement in statements(body):
            keyword = statement.split(None, 1)[0]
            if keyword in ('input', 'output', 'inout'):
                self.declare(keyword, statement)
            elif keyword == 'wire':
                continue
            elif keyword == 'assign':
                sys.exit('eco_diff: %s has an assign, which this reader does not take' % path)
            else:
                self.instance(statement)
        for port, direction in self.ports.items():
            if direction == 'input':
                self.drivers[port] = ('port', port)

    def declare(self, keyword, statement):
        match = re.match(r'(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', statement, re.S)
        for name in (clean(name) for name in match.group(4).split(',')):
            if match.group(2) is None:
                self.ports[name] = keyword
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports['%s[%d]' % (name, bit)] = keyword

    def instance(self, statement):
        match = re.match(r'(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            sys.exit('eco_diff: cannot read in %s: %s' % (self.path, statement[:120]))
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        if master not in self.masters:
            sys.exit('eco_diff: %s uses %s, which the views do not give' % (self.path, master))
        directions = self.masters[master][1]
        pins = {}
        for pin, expression in split_connections(connections):
            bits = expression_bits(expression)
            if pin in directions:
                if len(bits) != 1:
                    sys.exit('eco_diff: %s/%s takes %d nets' % (name, pin, len(bits)))
                pins[pin] = bits[0]
            else:
                for offset, net in enumerate(bits):
                    pins['%s[%d]' % (pin, len(bits) - 1 - offset)] = net
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in directions:
                sys.exit('eco_diff: %s has no pin %s' % (master, pin))
            if directions[pin] == 'OUTPUT':
                self.drivers[net] = (name, pin)
            else:
                self.readers[net].append((name, pin))

    def sequential(self, name):
        return self.masters[self.cells[name][0]][0]

    def registers(self):
        return {register_base(name): name for name in self.cells if self.sequential(name)}


def clock_pin(masters, master):
    clocks = [pin for pin, direction in masters[master][1].items() if direction == 'CLOCK']
    return clocks[0] if len(clocks) == 1 else None


class Simulation:
    """Values of every net over random patterns; ports and register outputs are the leaves."""

    def __init__(self, netlist, functions, held, witnesses):
        self.netlist = netlist
        self.functions = functions
        self.held = held
        self.witnesses = witnesses
        self.values = {}

    def leaf(self, name):
        """Random patterns, the first ones set by the checker's witnesses where they name the leaf."""
        value = random.Random(name).getrandbits(PATTERNS)
        kind, _, rest = name.partition(' ')
        key = rest if kind == 'port' else rest.rsplit(' ', 1)[0] + ':q'
        for index, witness in enumerate(self.witnesses):
            if key in witness:
                value = (value & ~(1 << index)) | (int(witness[key]) << index)
        return value

    def of(self, net):
        if net in self.values:
            return self.values[net]
        if net.startswith("1'b"):
            value = MASK if net.endswith('1') else 0
        elif net not in self.netlist.drivers:
            value = self.leaf('undriven ' + net)
        else:
            name, pin = self.netlist.drivers[net]
            if name == 'port':
                value = self.held[pin] if pin in self.held else self.leaf('port ' + pin)
            elif self.netlist.sequential(name):
                value = self.leaf('register %s %s' % (register_base(name), pin))
            else:
                master, pins = self.netlist.cells[name]
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    sys.exit('eco_diff: no function for %s/%s' % (master, pin))
                inputs = {other: self.of(net) for other, net in pins.items()
                          if self.netlist.masters[master][1][other] != 'OUTPUT'}
                value = eval(function, {}, inputs) & MASK
        self.values[net] = value
        return value


def tcl(word):
    if re.search(r'[{}\s]', word):
        sys.exit('eco_diff: name %r cannot be written as a Tcl word' % word)
    return '{%s}' % word


def clock_source(netlist, net):
    """Port or sequential output behind buffers and inverters, with the inversion count."""
    inversions = 0
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, 0
        name, pin = driver
        if name == 'port':
            return 'port ' + pin, inversions
        master, pins = netlist.cells[name]
        function = cell_function(master)
        if function not in REPEATERS:
            return 'register %s %s' % (register_base(name), pin), inversions
        if function in INVERTERS:
            inversions += 1
        net = pins['A']
    return None, 0


# Copies for the equivalence checker
def compare(arguments, masters):
    netlists = {role: Netlist(path, masters) for role, path in (('start', arguments.start), ('new', arguments.new))}
    registers = {role: netlist.registers() for role, netlist in netlists.items()}
    for role, other in (('start', 'new'), ('new', 'start')):
        lonely = sorted(set(registers[other]) - set(registers[role]))
        clock = next(port for port, direction in sorted(netlists[role].ports.items())
                     if direction == 'input' and 'clk' in port)
        text = open(getattr(arguments, role)).read()

        # Registers take their names without the type suffix.
        def rename(match):
            master, name = match.group(2), clean(match.group(3))
            if master in masters and masters[master][0] and register_base(name) != name:
                return '%s%s \\%s ' % (match.group(1), master, register_base(name))
            return match.group(0)
        text = re.sub(r'(?m)^(\s*)(\S+)\s+(\\\S+)\s', rename, text)

        # A register that only the other netlist has gets a partner that nothing reads.
        partners = []
        for index, base in enumerate(lonely):
            other_master = netlists[other].cells[registers[other][base]][0]
            if cell_function(other_master) not in SCAN_TWINS:
                sys.exit('eco_diff: %s %s is in one netlist only' % (other_master, base))
            partners.append('  wire eco_partner_%d;\n  sky130_fd_sc_hd__dfxtp_1 \\%s  (.CLK(%s), .D(1\'b0), .Q(eco_partner_%d));\n'
                            % (index, base, clock, index))
        end = text.rindex('endmodule')
        text = text[:end] + ''.join(partners) + text[end:]
        with open(getattr(arguments, role + '_copy'), 'w') as out:
            out.write(text)
        print('eco_diff: %s copy with %d partners for registers of the other netlist' % (role, len(partners)))


# Edits
def edits(arguments, masters):
    functions = read_functions(arguments.liberty)
    layout = Netlist(arguments.layout, masters)
    new = Netlist(arguments.new, masters)
    start = Netlist(arguments.start, masters)
    held = {port: 0 for port in arguments.hold}
    # The differences are often too rare for random patterns to show them, so
    # each one's witness is a pattern of its own.
    witnesses = json.load(open(arguments.witnesses))[:PATTERNS // 4]
    new_values = Simulation(new, functions, held, witnesses)
    layout_values = Simulation(layout, functions, held, witnesses)

    layout_registers = layout.registers()
    start_registers = start.registers()
    new_registers = new.registers()
    added = sorted(set(new_registers) - set(start_registers))
    removed = sorted(set(start_registers) - set(new_registers))

    # Points that differ
    points = [line.strip() for line in open(arguments.points) if line.strip() and not line.startswith('#')]
    changed = set()
    changed_outputs = set()
    problems = []
    for point in points:
        name, _, kind = point.rpartition(':')
        base = register_base(name)
        if base in added or base in removed:
            continue
        if base in new_registers:
            if kind == 'clock':
                problems.append('%s gets another clock' % base)
            changed.add(base)
        elif new.ports.get(point) == 'output':
            changed_outputs.add(point)
        elif new.ports.get(name) == 'output':
            changed_outputs.add(name)
        else:
            problems.append('point %s names no register or output' % point)
    # The checker can stop after the first few differences on a large design,
    # so every register whose simulated next state differs joins them.
    listed = len(changed)
    for base, name in new_registers.items():
        if base in added or base in changed or base not in layout_registers:
            continue
        master, pins = new.cells[name]
        layout_pins = layout.cells[layout_registers[base]][1]
        for pin, net in pins.items():
            if masters[master][1][pin] == 'INPUT' and pin in layout_pins \
                    and new_values.of(net) != layout_values.of(layout_pins[pin]):
                changed.add(base)
                break
    for port, direction in new.ports.items():
        if direction == 'output' and port not in changed_outputs and port in layout.ports \
                and not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted) \
                and new_values.of(port) != layout_values.of(port):
            changed_outputs.add(port)
    for base in sorted(changed):
        if base not in layout_registers:
            problems.append('%s is not in the start database' % base)
        elif cell_function(new.cells[new_registers[base]][0]) != cell_function(layout.cells[layout_registers[base]][0]):
            problems.append('%s changes from %s to %s' % (base, layout.cells[layout_registers[base]][0],
                                                          new.cells[new_registers[base]][0]))
    for base in added:
        master = new.cells[new_registers[base]][0]
        if cell_function(master) not in SCAN_TWINS:
            problems.append('new %s %s has no scan twin' % (master, base))
    for base in removed:
        if base not in layout_registers:
            problems.append('removed register %s is not in the start database' % base)
    if problems:
        sys.exit('eco_diff: the patch cannot be made by this script:\n  ' + '\n  '.join(sorted(problems)))

    # Nets that the database computes, by their simulated value
    known = {}
    for net, (name, pin) in layout.drivers.items():
        if name != 'port' and cell_function(layout.cells[name][0]) in REPEATERS:
            continue
        value = layout_values.of(net)
        ones = bin(value).count('1')
        if min(ones, PATTERNS - ones) < LEAST_MINORITY:
            continue
        known.setdefault(value, ('port', pin) if name == 'port' else ('db', name, pin))
    for base, name in layout_registers.items():
        master, pins = layout.cells[name]
        for pin, direction in masters[master][1].items():
            if direction == 'OUTPUT':
                known.setdefault(layout_values.leaf('register %s %s' % (base, pin)), ('db', name, pin))

    # Cones copied from the new netlist
    count = {'cell': 0, 'net': 0}
    reference = {}
    cells = []
    register_net = {}

    def new_name(kind):
        count[kind] += 1
        return '%s_%s%d' % (arguments.prefix, 'n' if kind == 'net' else '', count[kind])

    def build(net):
        if net in reference:
            return reference[net]
        value = new_values.of(net)
        name, pin = new.drivers.get(net, (None, None))
        if name == 'port':
            result = ('port', pin)
        elif net.startswith("1'b") or (name is not None and cell_function(new.cells[name][0]) == 'conb'):
            result = ('constant', '1' if value else '0')
        elif name is not None and new.sequential(name):
            base = register_base(name)
            if base in added:
                result = ('new', register_net[(base, pin)])
            elif base in layout_registers:
                result = ('db', layout_registers[base], pin)
            else:
                sys.exit('eco_diff: %s of %s is not in the database' % (pin, base))
        elif value in known and net_of_ref(known[value]) not in forbidden:
            result = known[value]
        elif name is None:
            sys.exit('eco_diff: net %s of the new netlist has no driver' % net)
        else:
            master, pins = new.cells[name]
            directions = masters[master][1]
            cell = new_name('cell')
            outputs = {}
            for other, other_net in pins.items():
                if directions[other] == 'OUTPUT':
                    outputs[other] = ('new', new_name('net'))
                    reference[other_net] = outputs[other]
            connections = []
            for other, other_net in sorted(pins.items()):
                connections.append((other, outputs[other] if other in outputs else build(other_net)))
            cells.append((cell, master, connections, name))
            result = reference[net]
        reference[net] = result
        return result

    def word(ref):
        return '{%s}' % ' '.join(tcl(part) for part in ref)

    def net_of_ref(ref):
        if ref[0] == 'port':
            return ref[1]
        if ref[0] == 'db':
            return layout.cells[ref[1]][1][ref[2]]
        return None

    for base in added:
        master, pins = new.cells[new_registers[base]]
        for pin in pins:
            if masters[master][1][pin] == 'OUTPUT':
                register_net[(base, pin)] = new_name('net')
    # Substitutions
    # Where the change enters the logic at a few nets, the start's loads of each
    # such net move to a copy of its new value, and the registers behind it keep
    # their own logic. A net qualifies when it equals a net of the new netlist
    # on every pattern that shows no difference, and moving its loads mends
    # registers that differ while every other register and output stays.
    overlay = {}

    def current(net):
        return overlay[net] if net in overlay else layout_values.of(net)

    def expected(cell, pin):
        if cell == 'port':
            return new_values.of(pin) if new.ports.get(pin) == 'output' else current(pin)
        base = register_base(cell)
        if layout.sequential(cell) and base in new_registers and pin in new.cells[new_registers[base]][1] \
                and base not in added:
            return new_values.of(new.cells[new_registers[base]][1][pin])
        return current(layout.cells[cell][1][pin])

    def resimulate(substitutions):
        affected = set()
        reached = set()
        queue = list(substitutions)
        while queue:
            net = queue.pop()
            if layout.ports.get(net) == 'output':
                reached.add(('port', net))
            for cell, pin in layout.readers.get(net, ()):
                master = layout.cells[cell][0]
                if masters[master][0]:
                    reached.add((cell, pin))
                    continue
                for other, other_net in layout.cells[cell][1].items():
                    if masters[master][1][other] == 'OUTPUT' and other_net not in affected:
                        affected.add(other_net)
                        queue.append(other_net)
            if len(affected) > 40000:
                return None, None, None
        values = dict(substitutions)

        def value(net):
            if net in values:
                return values[net]
            if net not in affected:
                return current(net)
            cell, pin = layout.drivers[net]
            master, pins = layout.cells[cell]
            inputs = {other: value(other_net) for other, other_net in pins.items()
                      if masters[master][1][other] != 'OUTPUT'}
            values[net] = eval(functions[master][pin], {}, inputs) & MASK
            return values[net]

        for net in affected:
            value(net)
        return values, affected, reached

    targets = []
    for base in sorted(changed):
        layout_name = layout_registers[base]
        master, pins = new.cells[new_registers[base]]
        for pin, net in sorted(pins.items()):
            if masters[master][1][pin] == 'INPUT':
                targets.append(((layout_name, pin), layout.cells[layout_name][1].get(pin), net))
    for port in sorted(changed_outputs):
        targets.append((('port', port), port, port))

    def missing():
        return [target for target in targets
                if target[1] is None or current(target[1]) != new_values.of(target[2])]

    substitutions = []
    forbidden = set()
    for _ in range(16):
        wrong = missing()
        if not wrong or len(substitutions) >= 16:
            break
        delta = 0
        for key, layout_net, new_net in wrong:
            if layout_net is not None:
                delta |= current(layout_net) ^ new_values.of(new_net)
        keep = MASK & ~delta
        by_masked = defaultdict(list)
        for net, (name, pin) in layout.drivers.items():
            if name == 'port' or net in forbidden or masters[layout.cells[name][0]][0]:
                continue
            if cell_function(layout.cells[name][0]) in REPEATERS | {'conb'}:
                continue
            if len(by_masked[current(net) & keep]) < 4:
                by_masked[current(net) & keep].append(net)
        unknown = []
        seen = set()
        queue = [new_net for key, layout_net, new_net in wrong]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = new.drivers.get(net)
            if driver is None or driver[0] == 'port' or new.sequential(driver[0]):
                continue
            unknown.append(net)
            for other, other_net in new.cells[driver[0]][1].items():
                if masters[new.cells[driver[0]][0]][1][other] != 'OUTPUT':
                    queue.append(other_net)
        best = None
        tried = 0
        for new_net in unknown:
            value = new_values.of(new_net)
            for layout_net in by_masked.get(value & keep, ()):
                if current(layout_net) == value or tried >= 2000:
                    continue
                tried += 1
                values, affected, reached = resimulate({layout_net: value})
                if values is None:
                    continue
                broken = 0
                for cell, pin in reached:
                    net = pin if cell == 'port' else layout.cells[cell][1][pin]
                    now = values.get(net, current(net))
                    if now != expected(cell, pin) and current(net) == expected(cell, pin):
                        broken += 1
                fixed = sum(1 for key, net, target in wrong
                            if net is not None and values.get(net, current(net)) == new_values.of(target))
                if broken == 0 and fixed and (best is None or fixed > best[0]):
                    best = (fixed, layout_net, new_net, values, affected)
        if best is None:
            break
        fixed, layout_net, new_net, values, affected = best
        overlay.update(values)
        forbidden |= affected
        substitutions.append((layout_net, new_net))

    registers = []
    for base in added:
        name = new_registers[base]
        master, pins = new.cells[name]
        directions = masters[master][1]
        function = cell_function(master)
        twin = master.replace('__%s_' % function, '__%s_' % SCAN_TWINS[function])
        if twin not in masters:
            sys.exit('eco_diff: %s has no scan twin %s in the views' % (master, twin))
        source, inversions = clock_source(new, pins.get(clock_pin(masters, master), ''))
        if source is None:
            sys.exit('eco_diff: the clock of new register %s reaches no port or clock gate' % base)
        siblings = []
        for other_base, other in sorted(new_registers.items()):
            if other_base in added or other_base not in layout_registers:
                continue
            other_master, other_pins = new.cells[other]
            other_clock = clock_pin(masters, other_master)
            if (cell_function(other_master) in SCAN_TWINS and other_clock in other_pins
                    and clock_source(new, other_pins[other_clock]) == (source, inversions)):
                siblings.append(layout_registers[other_base])
        if not siblings:
            sys.exit('eco_diff: new register %s has no register on its clock (%s) in the database' % (base, source))
        connections = []
        for pin, net in sorted(pins.items()):
            if directions[pin] == 'CLOCK':
                continue
            if directions[pin] == 'OUTPUT':
                connections.append((pin, ('new', register_net[(base, pin)])))
            else:
                connections.append((pin, build(net)))
        registers.append((name, twin, connections, source, siblings))
    endpoints = []
    for layout_net, new_net in substitutions:
        cell, pin = layout.drivers[layout_net]
        endpoints.append('eco_rewire %s %s' % (word(('db', cell, pin)), word(build(new_net))))
    for (cell, pin), layout_net, new_net in missing():
        if cell == 'port':
            endpoints.append('eco_output %s %s' % (tcl(pin), word(build(new_net))))
        else:
            endpoints.append('eco_endpoint %s %s %s' % (tcl(cell), tcl(pin), word(build(new_net))))

    # Edits, in the order they are applied
    lines = ['# Generated by flow/eco_diff.py from %s, %s and %s' % (arguments.layout, arguments.new, arguments.points)]
    created = sorted(set(ref[1] for cell in cells for pin, ref in cell[2] if ref[0] == 'new')
                     | set(register_net.values()))
    lines += ['eco_net %s' % tcl(net) for net in created]
    for name, twin, connections, source, siblings in registers:
        lines.append('eco_register %s %s {%s} %s {%s}' % (
            tcl(name.replace('[', '\\[').replace(']', '\\]')), tcl(twin),
            ' '.join('%s %s' % (tcl(pin), word(ref)) for pin, ref in connections),
            word(source.split()), ' '.join(tcl(sibling) for sibling in siblings)))
    for cell, master, connections, origin in cells:
        lines.append('eco_cell %s %s {%s}' % (
            tcl(cell), tcl(master), ' '.join('%s %s' % (tcl(pin), word(ref)) for pin, ref in connections)))
    lines += endpoints
    lines += ['eco_remove %s' % tcl(layout_registers[base]) for base in removed]
    with open(arguments.edits, 'w') as out:
        out.write('\n'.join(lines) + '\n')

    print('eco_diff: %d points differ; %d registers added, %d removed, %d changed (%d of them by simulation alone), %d outputs changed'
          % (len(points), len(added), len(removed), len(changed), len(changed) - listed, len(changed_outputs)))
    print('eco_diff: %d cells copied from the new netlist, %d nets substituted, %d register pins and outputs reconnected'
          % (len(cells), len(substitutions), len(endpoints) - len(substitutions)))
    for base in added:
        print('eco_diff: added %s' % new_registers[base])
    for base in sorted(changed):
        print('eco_diff: changed %s' % layout_registers[base])
    for port in sorted(changed_outputs):
        print('eco_diff: changed output %s' % port)
    for base in removed:
        print('eco_diff: removed %s' % layout_registers[base])
    for cell, master, connections, origin in cells:
        print('eco_diff: cell %s %s copies %s' % (cell, master, origin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('step', choices=('compare', 'edits'))
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--start', required=True, help='synthesized netlist the start database was built from')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--start-copy', help='compare: copy of the start netlist')
    parser.add_argument('--new-copy', help='compare: copy of the new netlist')
    parser.add_argument('--liberty', help='edits: Liberty with the cell functions')
    parser.add_argument('--layout', help='edits: netlist of the start database')
    parser.add_argument('--points', help='edits: points that differ, one a line')
    parser.add_argument('--witnesses', help='edits: values that show each difference')
    parser.add_argument('--hold', action='append', default=[], help='edits: input held at 0')
    parser.add_argument('--inserted', action='append', default=[], help='edits: outputs that the layout added, as patterns')
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--edits', help='edits: Tcl file to write')
    arguments = parser.parse_args()
    masters = read_masters(arguments.lef)
    if arguments.step == 'compare':
        compare(arguments, masters)
    else:
        edits(arguments, masters)


def run():
    # Deep cones need a deep stack, which only a new thread gets.
    outcome = []

    def target():
        try:
            main()
            outcome.append(0)
        except SystemExit as stop:
            if stop.code not in (None, 0):
                print(stop.code, file=sys.stderr)
            outcome.append(0 if stop.code in (None, 0) else 1)

    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=target)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)


if __name__ == '__main__':
    run()
