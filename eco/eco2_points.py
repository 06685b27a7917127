#!/usr/bin/env python3
"""ECO 2 points in a routed netlist, written out as the edit script eco/eco2_edit.tcl."""

import argparse
import hashlib
import os
import random
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
ID_TARGET = 0x03
INGRESS_WORD = 5

# Registers of the edit
DROP_CORRECTED = 'u_register_file.drop_corrected'
COPY_DROP_CORRECTED = 'u_register_file.copy_drop_corrected'
DROP_CRC = 'u_register_file.drop_crc'
COPY_DROP_CRC = 'u_register_file.copy_drop_crc'
READ_DATA = 'u_register_file.read_data[{}]'
END_VALID = 'u_ingress.end_valid'
END_KEEP = 'u_ingress.end_keep'
END_LONG = 'u_ingress.end_long'
CRC = 'u_ingress.crc[{}]'
COUNTED_AS_STORED = ('u_ingress.crc_error', 'u_ingress.length_mismatch')

# Names the edit gives
PREFIX = 'eco2_'
DROP_CRC_INSTANCE = DROP_CRC + '$_DFFE_PP_'
COPY_DROP_CRC_INSTANCE = COPY_DROP_CRC + '$_DFF_PP0_'
ECO1_ID_GATE = 'eco1_u_id0'
END_CRC_BAD = 'u_ingress.end_crc_bad'
END_CRC_BAD_INSTANCE = END_CRC_BAD + '$_DFF_P_'


def fail(message):
    sys.exit(f'eco2 points: {message}')


# Cell library
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = block_body(text, match.end())
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block_body(body, pin.end())
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        sequential = re.search(r'\b(ff|latch|statetable)\s*\(', body) is not None
        cells[match.group(1)] = {'pins': pins, 'sequential': sequential}
    return cells


def block_body(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
        index += 1
    return text[start:index]


def python_function(function):
    # tie cells: a constant 1 is every pattern high
    function = {'1': 'MASK', '0': '0'}.get(function.strip(), function)
    return compile(function.replace('!', '~'), function, 'eval')


# Netlist
class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        if re.search(r'^\s*assign\b', text, re.M):
            fail(f'{path} has assign statements, which this reader does not follow')
        self.cells = cells
        self.ports = {}
        for direction, width, names in re.findall(r'^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);', text, re.M):
            for name in names.split(','):
                name = name.strip()
                if width:
                    high, low = map(int, re.findall(r'\d+', width))
                    for bit in range(low, high + 1):
                        self.ports[f'{name}[{bit}]'] = direction
                else:
                    self.ports[name] = direction
        self.instances = {}
        instance = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
        connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', re.S)
        for match in instance.finditer(text):
            master, name, body = match.groups()
            if master in ('module', 'input', 'output', 'inout', 'wire'):
                continue
            pins = {}
            for pin in connection.finditer(body):
                net = pin.group(2).strip()
                if net:
                    pins[pin.group(1)] = net.lstrip('\\')
            self.instances[name.lstrip('\\')] = (master, pins)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        if master not in self.cells:
            # macros: only their read data are outputs
            return 'output' if pin.startswith('dout') else 'input'
        return self.cells[master]['pins'][pin][0]

    def combinational(self, name):
        master = self.instances[name][0]
        return master in self.cells and not self.cells[master]['sequential']

    def register(self, name):
        """The instance of a register named as in the RTL"""
        found = [instance for instance in self.instances
                 if instance.startswith(name + '$_') and not self.combinational(instance)]
        if len(found) != 1:
            fail(f'register {name}: {len(found)} instances')
        return found[0]

    def pin(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        if net is None:
            fail(f'{instance} has no net on {pin}')
        return net

    def order(self):
        """Combinational instances, each after the ones that drive it"""
        waiting = {}
        users = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if not self.combinational(name):
                continue
            count = 0
            for pin, net in pins.items():
                source = self.driver.get(net)
                if self.direction(master, pin) == 'input' and source and self.combinational(source[0]):
                    count += 1
                    users[source[0]].append(name)
            waiting[name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            fail('the netlist has a combinational loop')
        return order

    def fanout_registers(self, instance):
        """Sequential pins, macro pins and outputs that an instance reaches through logic"""
        reached = set()
        stack = [instance]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            master, pins = self.instances[name]
            for pin, net in pins.items():
                if self.direction(master, pin) != 'output':
                    continue
                if self.ports.get(net) == 'output':
                    reached.add(net)
                for load, load_pin in self.loads[net]:
                    if self.combinational(load):
                        stack.append(load)
                    else:
                        reached.add((load, load_pin))
        return reached


# Signatures
# The flat netlist keeps register names only, so we find a net by simulating
# every net from random register outputs and inputs and comparing it with the
# RTL signal computed from the same values. The proof of the edited netlist
# is what says the points were right.
class Signatures:
    def __init__(self, netlist, order, biased):
        self.netlist = netlist
        self.values = dict(biased)
        functions = {}
        for name in order:
            master, pins = netlist.instances[name]
            if master not in functions:
                functions[master] = [(pin, python_function(function))
                                     for pin, (direction, function) in netlist.cells[master]['pins'].items()
                                     if direction == 'output']
            inputs = {pin: self.value(net) for pin, net in pins.items()
                      if netlist.direction(master, pin) == 'input'}
            for pin, function in functions[master]:
                if pin in pins:
                    self.values[pins[pin]] = eval(function, {'MASK': MASK}, inputs) & MASK

    def value(self, net):
        if net not in self.values:
            self.values[net] = random.getrandbits(PATTERNS)
        return self.values[net]

    def find(self, target, label, internal=True):
        """Nets equal to target (polarity 1) or to its complement (polarity 0)"""
        found = []
        for net, value in self.values.items():
            if internal and net in self.netlist.ports:
                continue
            if value == target:
                found.append((net, 1))
            elif value == target ^ MASK:
                found.append((net, 0))
        if not found:
            fail(f'no net carries {label}')
        if target in (0, MASK):
            fail(f'{label} is constant in the patterns, so its signature says nothing')
        return sorted(found, key=lambda item: (item[0].startswith('net'), item[0]))


def word_patterns(port):
    """Addresses that hit the registers and counters often, for the read decode"""
    addresses = []
    for _ in range(PATTERNS):
        draw = random.random()
        if draw < 0.5:
            word = random.randrange(8)
        elif draw < 0.75:
            word = 0x40 + random.randrange(32)
        else:
            word = random.randrange(1024)
        addresses.append((word << 2) | random.randrange(4))
    values = {f'{port}[{bit}]': sum(((address >> bit) & 1) << index for index, address in enumerate(addresses))
              for bit in range(12)}
    return values, addresses


def mask_of(addresses, test):
    return sum(1 << index for index, address in enumerate(addresses) if test(address))


def sparse(probability):
    value = 0
    for index in range(PATTERNS):
        if random.random() < probability:
            value |= 1 << index
    return value


# Edit, kept as a list of steps and written as Tcl at the end
class Edit:
    def __init__(self):
        self.steps = []
        self.added = []
        self.removed = []
        self.counter = 0

    def name(self, what):
        self.counter += 1
        return f'{PREFIX}{what}_{self.counter}'

    def cell(self, master, name, pins, near):
        # an instance named like a net breaks some simulators' netlist readers
        if name.startswith(PREFIX):
            name = PREFIX + 'u_' + name[len(PREFIX):]
        self.added.append(name)
        self.steps.append(('cell', master, name, pins, near))

    def net(self, name):
        self.steps.append(('net', name))

    def move(self, instance, pin, old, new):
        self.steps.append(('move', instance, pin, old, new))

    def remove(self, instance, output):
        self.removed.append(instance)
        self.steps.append(('remove', instance, output))


def touched_nets(edit):
    created = {step[1] for step in edit.steps if step[0] == 'net'}
    nets = set()
    for step in edit.steps:
        if step[0] == 'cell':
            nets.update(net for _, net in step[3])
        elif step[0] == 'move':
            nets.update(step[3:5])
        elif step[0] == 'remove':
            nets.add(step[2])
    return sorted(nets - created)


def tcl_name(name):
    return '{' + name + '}'


def write_tcl(edit, path, source, command):
    lines = [
        '# ECO 2 netlist edit, generated by eco/eco2_points.py; do not edit by hand',
        f'# Start netlist: {source} (sha256 {hashlib.sha256(open(source, "rb").read()).hexdigest()[:16]})',
        f'# Command: {command}',
        f'# Cells added: {len(edit.added)}, removed: {len(edit.removed)}',
        '# Start nets that gain or lose a pin, for the router: ' + ' '.join(touched_nets(edit)),
        '',
        'if {![info exists block] || $block eq "NULL"} { error "eco2: no block loaded" }',
        '',
        '# Lookups that fail loudly',
        'proc eco2_inst {name} {',
        '  set inst [$::block findInst $name]',
        '  if {$inst eq "NULL"} { error "eco2: no instance $name" }',
        '  return $inst',
        '}',
        '',
        'proc eco2_net {name} {',
        '  set net [$::block findNet $name]',
        '  if {$net eq "NULL"} { error "eco2: no net $name" }',
        '  return $net',
        '}',
        '',
        'proc eco2_pin {inst pin} {',
        '  set iterm [[eco2_inst $inst] findITerm $pin]',
        '  if {$iterm eq "NULL"} { error "eco2: no pin $inst/$pin" }',
        '  return $iterm',
        '}',
        '',
        '# A pin moves only from the net the points were found on.',
        'proc eco2_move {inst pin old new} {',
        '  set iterm [eco2_pin $inst $pin]',
        '  set net [$iterm getNet]',
        '  if {$net eq "NULL" || [$net getName] ne $old} { error "eco2: $inst/$pin is not on $old" }',
        '  $iterm disconnect',
        '  $iterm connect [eco2_net $new]',
        '}',
        '',
        '# New cells start at the middle of the cells named beside them.',
        'proc eco2_cell {master name pins near} {',
        '  set cell [[ord::get_db] findMaster $master]',
        '  if {$cell eq "NULL"} { error "eco2: no master $master" }',
        '  if {[$::block findInst $name] ne "NULL"} { error "eco2: $name exists already" }',
        '  set inst [odb::dbInst_create $::block $cell $name]',
        '  foreach {pin net} $pins {',
        '    set iterm [$inst findITerm $pin]',
        '    if {$iterm eq "NULL"} { error "eco2: $master has no pin $pin" }',
        '    $iterm connect [eco2_net $net]',
        '  }',
        '  set x 0',
        '  set y 0',
        '  foreach other $near {',
        '    set box [[eco2_inst $other] getBBox]',
        '    incr x [expr {([$box xMin] + [$box xMax]) / 2}]',
        '    incr y [expr {([$box yMin] + [$box yMax]) / 2}]',
        '  }',
        '  set count [llength $near]',
        '  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]',
        '  $inst setPlacementStatus PLACED',
        '}',
        '',
        '# A cell goes only once its output has no loads left, and its output net with it.',
        'proc eco2_remove {name output} {',
        '  set inst [eco2_inst $name]',
        '  set net [eco2_net $output]',
        '  foreach iterm [$net getITerms] {',
        '    if {[$iterm getInst] ne $inst} { error "eco2: $output still drives [[$iterm getInst] getName]" }',
        '  }',
        '  if {[llength [$net getBTerms]]} { error "eco2: $output still drives a port" }',
        '  odb::dbInst_destroy $inst',
        '  odb::dbNet_destroy $net',
        '}',
        '',
        'proc eco2_new_net {name} {',
        '  if {[$::block findNet $name] ne "NULL"} { error "eco2: net $name exists already" }',
        '  odb::dbNet_create $::block $name',
        '}',
        '',
    ]
    for step in edit.steps:
        kind = step[0]
        if kind == 'label':
            lines += ['', '# ' + step[1]]
        elif kind == 'net':
            lines.append(f'eco2_new_net {tcl_name(step[1])}')
        elif kind == 'cell':
            _, master, name, pins, near = step
            pin_list = ' '.join(f'{pin} {tcl_name(net)}' for pin, net in pins)
            near_list = ' '.join(tcl_name(other) for other in near)
            lines.append(f'eco2_cell {master} {tcl_name(name)} [list {pin_list}] [list {near_list}]')
        elif kind == 'move':
            _, instance, pin, old, new = step
            lines.append(f'eco2_move {tcl_name(instance)} {pin} {tcl_name(old)} {tcl_name(new)}')
        elif kind == 'remove':
            lines.append(f'eco2_remove {tcl_name(step[1])} {tcl_name(step[2])}')
    lines += ['', f'puts "eco2: edit applied, {len(edit.added)} cells added, {len(edit.removed)} removed"', '']
    open(path, 'w').write('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True, help='netlist written from the start database')
    parser.add_argument('--liberty', required=True, help='Liberty of the standard cells')
    parser.add_argument('--out', required=True, help='edit script to write')
    parser.add_argument('--seed', type=int, default=2)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, cells)
    order = netlist.order()
    edit = Edit()
    label = lambda text: edit.steps.append(('label', text))

    # Patterns: read addresses near the registers, CRC bits mostly clear
    biased, addresses = word_patterns('axi_araddr')
    for bit in range(16):
        biased[netlist.pin(netlist.register(CRC.format(bit)), 'Q')] = sparse(0.04)
    signatures = Signatures(netlist, order, biased)
    value = lambda register: signatures.value(netlist.pin(netlist.register(register), 'Q'))

    # Points by function
    word_ingress = signatures.find(mask_of(addresses, lambda a: (a >> 2) == INGRESS_WORD), 'the INGRESS read decode')
    word_id = signatures.find(mask_of(addresses, lambda a: (a >> 2) == 0), 'the ID read decode')
    commit_now = signatures.find(value(END_VALID) & value(END_KEEP), 'commit_now')
    write_bit = {bit: [net for net, polarity in signatures.find(signatures.value(f'axi_wdata[{bit}]'), f'axi_wdata[{bit}]')
                       if polarity and netlist.driver.get(net) and
                       netlist.instances[netlist.driver[net][0]][1].get('A') == f'axi_wdata[{bit}]']
                 for bit in (0, 1)}
    for bit, nets in write_bit.items():
        if len(nets) != 1:
            fail(f'axi_wdata[{bit}]: {len(nets)} input buffers')
    positive = lambda found, what: next((net for net, polarity in found if polarity), None) or fail(f'{what}: no net of true polarity')

    # New registers beside their siblings: same master, clock leaf, reset and scan enable
    sibling = netlist.register(DROP_CORRECTED)
    copy_sibling = netlist.register(COPY_DROP_CORRECTED)
    sibling_q = netlist.pin(sibling, 'Q')
    copy_sibling_q = netlist.pin(copy_sibling, 'Q')
    new_q = {sibling: DROP_CRC, copy_sibling: COPY_DROP_CRC}
    new_name = {sibling: DROP_CRC_INSTANCE, copy_sibling: COPY_DROP_CRC_INSTANCE}
    substitute = {sibling_q: DROP_CRC, copy_sibling_q: COPY_DROP_CRC, write_bit[1][0]: write_bit[0][0]}

    label('Nets of the new registers')
    for register in (sibling, copy_sibling):
        edit.net(new_q[register])

    for register in (sibling, copy_sibling):
        master, pins = netlist.instances[register]
        label(f'{new_name[register]}, a copy of {register} with its next state from bit 0')
        # next state, a copy of the cells between the sibling's D and the substituted nets
        data = clone_cone(netlist, edit, pins['D'], substitute)
        if data == pins['D']:
            fail(f'{register}: its next state reads none of {sorted(substitute)}')
        new_pins = [('D', data), ('Q', new_q[register])]
        for pin in ('CLK', 'RESET_B', 'SCE'):
            if pin in pins:
                new_pins.append((pin, pins[pin]))
        # scan, right after the sibling
        followers = [(load, pin) for load, pin in netlist.loads[pins['Q']]
                     if pin == 'SCD' or netlist.instances[load][0].startswith('sky130_fd_sc_hd__dlx')]
        if len(followers) != 1:
            fail(f'{register}: {len(followers)} scan followers on its Q')
        new_pins.append(('SCD', pins['Q']))
        edit.cell(master, new_name[register], new_pins, [register])
        edit.move(followers[0][0], followers[0][1], pins['Q'], new_q[register])

    # Read data: DROP_CRC in bit 0 of INGRESS, the ID low byte to 0x03
    label('Read data, DROP_CRC in INGRESS bit 0 and the ID low byte')
    ingress_select = positive(word_ingress, 'INGRESS read decode')
    id_select = positive(word_id, 'ID read decode')
    id_low = 0
    for bit in range(8):
        data = netlist.pin(netlist.register(READ_DATA.format(bit)), 'D')
        selected = signatures.value(data) & signatures.value(id_select)
        if selected == signatures.value(id_select):
            id_low |= 1 << bit
        elif selected:
            fail(f'read data bit {bit} is not constant on an ID read')
    if id_low == ID_TARGET:
        fail(f'the ID low byte is 0x{ID_TARGET:02x} already')
    read_zero = netlist.pin(netlist.register(READ_DATA.format(0)), 'D')
    if signatures.value(read_zero) & signatures.value(ingress_select):
        fail('INGRESS bit 0 does not read zero in the start netlist')
    # ECO 1 moved the ID term out of bit 0's read mux and left there a nand2 of
    # the CONTROL decode and STREAM_ENABLE bit 0. Its place takes an a221oi
    # with the CONTROL term, DROP_CRC on an INGRESS read and the ID term, so
    # no gate stands at read_data[0]'s D pin, where the rows are full and the
    # read mux's longest paths end (run record 25).
    mux_gate = ECO1_ID_GATE if ECO1_ID_GATE in netlist.instances else None
    if mux_gate:
        master, pins = netlist.instances[mux_gate]
        if not master.startswith('sky130_fd_sc_hd__nand2_') or (id_low & 1):
            fail(f'{mux_gate} is not the nand2 of a start with ID bit 0 clear')
        output = pins['Y']
        if netlist.fanout_registers(mux_gate) != {(netlist.register(READ_DATA.format(0)), 'D')}:
            fail(f'{mux_gate} reaches more than read_data[0]')
        net = edit.name('read_mux0')
        edit.net(net)
        edit.cell('sky130_fd_sc_hd__a221oi_1', net,
                  [('A1', pins['A']), ('A2', pins['B']), ('B1', ingress_select), ('B2', DROP_CRC), ('C1', id_select), ('Y', net)],
                  [mux_gate])
        for load, pin in sorted(netlist.loads[output]):
            edit.move(load, pin, output, net)
        edit.remove(mux_gate, output)
    for bit in range(8):
        register = netlist.register(READ_DATA.format(bit))
        data = netlist.pin(register, 'D')
        if bit == 0 and mux_gate:
            continue
        current = data
        unused_gate = None
        set_bit = (ID_TARGET >> bit) & 1
        if set_bit != (id_low >> bit) & 1:
            select = signatures.value(id_select)
            wanted = signatures.value(data) | select if set_bit else signatures.value(data) & ~select & MASK
            # An earlier revision's ID gate on this bit may have the value wanted at its input: take that
            # net and leave the gate without loads, rather than put a second gate in series on this path.
            earlier = earlier_input(netlist, signatures, data, wanted)
            if earlier:
                current = earlier
                unused_gate = netlist.driver[data][0]
            else:
                net = edit.name(f'read_id_{bit}')
                edit.net(net)
                if set_bit:
                    edit.cell('sky130_fd_sc_hd__or2_1', net, [('A', current), ('B', id_select), ('X', net)], [register])
                else:
                    edit.cell('sky130_fd_sc_hd__and2b_1', net, [('A_N', id_select), ('B', current), ('X', net)], [register])
                current = net
        if bit == 0:
            net = edit.name('read_drop_crc')
            edit.net(net)
            # The read-back gate takes the place of the earlier ID gate, which is left without loads
            # and removed, because the register file has no free site near read_data.
            edit.cell('sky130_fd_sc_hd__a21o_1', net, [('A1', ingress_select), ('A2', DROP_CRC), ('B1', current), ('X', net)],
                      [unused_gate or register])
            current = net
        if current != data:
            edit.move(register, 'D', data, current)
        if unused_gate:
            if len(netlist.loads[data]) != 1:
                fail(f'{data} has readers other than {register}, so {unused_gate} stays')
            edit.remove(unused_gate, data)

    # Ingress: the commit, committed pointer and bypass see store_now
    chosen = []
    keep = {(netlist.register(name), 'D') for name in COUNTED_AS_STORED}
    commit_nets = {net for net, _ in commit_now}
    moves = defaultdict(list)
    for net, polarity in commit_now:
        for load, pin in netlist.loads[net]:
            if netlist.combinational(load) and any(out in commit_nets for out in output_nets(netlist, load)):
                continue
            if not netlist.combinational(load):
                fail(f'commit_now reaches the register {load} directly')
            reached = netlist.fanout_registers(load)
            counted = reached & keep
            if counted and counted != reached:
                fail(f'{load}/{pin} feeds both the counters and other registers, so this cut does not hold')
            if not counted:
                moves[(net, polarity)].append((load, pin))
    if not moves:
        fail('no reader of commit_now to move')
    # The drop's CRC test, registered in the packet end record: a new flop on
    # end_long's clock leaf, after a flop of the end record on that leaf in its
    # scan chain, loads the OR of the CRC register's next state (its flops' D
    # pins) with the last word, and the drop reads end_long and that flop.
    label('Packet end record: the CRC zero test as a register')
    long_flop = netlist.register(END_LONG)
    long_q = netlist.pin(long_flop, 'Q')
    leaf = netlist.pin(long_flop, 'CLK')
    siblings = [name for name, (master, pins) in sorted(netlist.instances.items())
                if name.startswith('u_ingress.end_') and pins.get('CLK') == leaf
                and len([1 for _, pin in netlist.loads[pins['Q']] if pin == 'SCD']) == 1]
    if not siblings:
        fail(f'no flop of the packet end record on {leaf} has a scan follower on its Q')
    # A scalar register first, whose net name needs no escapes in the edit
    sibling_flop = sorted(siblings, key=lambda name: ('[' in name, name))[0]
    long_master, long_pins = netlist.instances[sibling_flop]
    crc_flops = [netlist.register(CRC.format(bit)) for bit in range(16)]
    crc_next = [netlist.pin(flop, 'D') for flop in crc_flops]
    quarters = []
    for quarter in range(4):
        net = edit.name('crc_zero')
        edit.net(net)
        flops = crc_flops[4 * quarter:4 * quarter + 4]
        edit.cell('sky130_fd_sc_hd__nor4_1', net,
                  [(pin, crc_next[4 * quarter + index]) for index, pin in enumerate('ABCD')] + [('Y', net)], flops)
        quarters.append(net)
    crc_bad_next = edit.name('crc_bad_next')
    edit.net(crc_bad_next)
    edit.cell('sky130_fd_sc_hd__nand4_1', crc_bad_next,
              [(pin, quarters[index]) for index, pin in enumerate('ABCD')] + [('Y', crc_bad_next)], crc_flops)
    edit.net(END_CRC_BAD)
    followers = [(load, pin) for load, pin in netlist.loads[long_pins['Q']] if pin == 'SCD']
    flop_pins = [('D', crc_bad_next), ('Q', END_CRC_BAD), ('SCD', long_pins['Q'])]
    for pin in ('CLK', 'SCE'):
        flop_pins.append((pin, long_pins[pin]))
    edit.cell(long_master, END_CRC_BAD_INSTANCE, flop_pins, [long_flop])
    edit.move(followers[0][0], followers[0][1], long_pins['Q'], END_CRC_BAD)
    failed_early = edit.name('crc_failed')
    edit.net(failed_early)
    edit.cell('sky130_fd_sc_hd__and2_1', failed_early,
              [('A', long_q), ('B', END_CRC_BAD), ('X', failed_early)], [long_flop])

    label('Ingress, store_now in place of commit_now except in the CRC and length counters')
    for (net, polarity), group in sorted(moves.items()):
        failed = failed_early
        store = edit.name('store' if polarity else 'store_n')
        edit.net(store)
        if polarity:
            edit.cell('sky130_fd_sc_hd__a21boi_1', store,
                      [('A1', failed), ('A2', COPY_DROP_CRC), ('B1_N', net), ('Y', store)], [load for load, _ in group])
        else:
            edit.cell('sky130_fd_sc_hd__a21o_1', store,
                      [('A1', failed), ('A2', COPY_DROP_CRC), ('B1', net), ('X', store)], [load for load, _ in group])
        for load, pin in group:
            edit.move(load, pin, net, store)
        chosen.append(failed)

    write_tcl(edit, arguments.out, arguments.netlist, ' '.join(os.path.basename(a) if a.startswith('/') else a for a in sys.argv))
    print(f'eco2 points: ID low byte 0x{id_low:02x}, INGRESS decode {ingress_select}, ID decode {id_select}')
    print(f'eco2 points: crc_failed {", ".join(chosen)}, readers moved {sum(map(len, moves.values()))}: '
          + ', '.join(f'{load}/{pin}' for group in moves.values() for load, pin in group))
    print(f'eco2 points: {len(edit.added)} cells added, {len(edit.removed)} removed '
          f'({", ".join(edit.removed) or "none"}), written to {arguments.out}')


def earlier_input(netlist, signatures, net, wanted):
    """An input net of the gate that drives net, whose value is wanted, or None"""
    source = netlist.driver.get(net)
    if not source or not netlist.combinational(source[0]):
        return None
    master, pins = netlist.instances[source[0]]
    for pin, other in sorted(pins.items()):
        if netlist.direction(master, pin) == 'input' and signatures.value(other) == wanted:
            return other
    return None


def output_nets(netlist, instance):
    master, pins = netlist.instances[instance]
    return [net for pin, net in pins.items() if netlist.direction(master, pin) == 'output']


def clone_cone(netlist, edit, net, substitute):
    """The net, or a copy of the logic behind it that reads the substituted nets instead"""
    memo = {}

    def reads(net, depth=0):
        if net in substitute:
            return True
        if net in memo:
            return memo[net]
        source = netlist.driver.get(net)
        result = False
        if source and netlist.combinational(source[0]) and depth < 20:
            master, pins = netlist.instances[source[0]]
            result = any(reads(other, depth + 1) for pin, other in pins.items()
                         if netlist.direction(master, pin) == 'input')
        memo[net] = result
        return result

    copies = {}

    def copy(net):
        if net in substitute:
            return substitute[net]
        if not reads(net):
            return net
        if net in copies:
            return copies[net]
        instance, out_pin = netlist.driver[net]
        master, pins = netlist.instances[instance]
        new_net = edit.name('next')
        copies[net] = new_net
        new_pins = []
        for pin, other in pins.items():
            if netlist.direction(master, pin) == 'input':
                new_pins.append((pin, copy(other)))
        edit.net(new_net)
        new_pins.append((out_pin, new_net))
        edit.cell(master, new_net, new_pins, [instance])
        return new_net

    return copy(net)


if __name__ == '__main__':
    main()
