#!/usr/bin/env python3
"""ECO 1 edit of the routed base: writes eco/eco1_edit.tcl.

Lane 0 is made to ask for nothing while the tunnel is forced, so the base
logic decides lane 1, the credits and the streams as if lane 0 had taken the
tunnel. The registers and tunnel pins that see lane 0's winner then take the
tunnel's grant from new cells. The mask sits after the round robin's own ask
gate, the tunnel's grant gates take over the function of the gate that drove
the grant net where it is an AND or an inverter, and the ID value changes
inside the read mux, so that each path through the edit passes about one new
gate more than in the base (run record 25).

The points are named by their nets in the synthesized netlist, whose names
every layout of the same synthesis shares. Placement and routing repair
rename, copy and sometimes invert those nets, so each point is looked up in
the routed netlist by simulation: both netlists run from the same random
register, macro and input values, and the routed net that carries the
synthesized net's values is taken. The edit checks each net's driver and the
driver's inputs, and stops if one differs from the netlist it was written
from.
"""
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_points import Netlist, python_function, read_liberty  # noqa: E402

PREFIX = "eco1_"
PATTERNS = 16384
MASK = (1 << PATTERNS) - 1

# Nets of the synthesized netlist, by function. Synthesis keeps late_asks
# only inside the request logic, as late_asks or not booked_late0, which the
# request mux below reads only while booked_late0 is set.
POINTS = {
    "tunnel_header18": "_02366_",
    "tunnel_header19": "_02368_",
    "tunnel_header20": "_02374_",
    "tunnel_header21": "_02382_",
    "booked_late0": "_06380_",
    "late_sum": ["_06364_", "_30344_", "_30308_", "_30310_", "_30312_", "_30314_"],
    "late_sum6_low": "_06356_",
    "late_carry6": "_30313_",
    "late_sum7_n": "!_30409_",
    "early_sum": ["_02180_", "!_30342_", "_05531_", "_05533_", "_05535_", "_05537_"],
    "early_sum6_n": "!_30399_",
    "early_sum7_n": "_30419_",
    "late_asks": "_32617_",
    "early_asks": "_07386_",
    "tunnel_won0": "_10203_",
    "tunnel_won1": "_19853_",
    "frame_cycle50_n": "_22828_",
    "tunnel_idle": "_01089_",
    "read_id": "_02898_",
    "tunnel_ready0_n": "_01023_",
    "lane0_asks_n": "_04160_",
}

# Lane 0's tunnel grant and the tunnel's credit win, as synthesized. Every
# routed net that carries one of them or its complement is a grant net, and
# its reader pins whose logic reaches the tunnel's registers alone take the
# forced term. Readers that also reach other registers stay, as in the
# synthesized netlist's own split.
GRANT_SIGNALS = ["_22801_", "_10203_"]
TUNNEL_REGISTERS = "u_tunnel."

SIBLING = "u_frame_scheduler.booked[0]"


def fail(message):
    sys.exit("eco1_edit: " + message)


def signatures(netlist, seed):
    """Values of every net, with register, macro and input values drawn by name"""
    values = {}

    def drawn(key):
        return random.Random("%d:%s" % (seed, key)).getrandbits(PATTERNS)

    for name, (master, pins) in netlist.instances.items():
        if netlist.combinational(name):
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) != "output":
                continue
            values[net] = drawn(name + "/Q") ^ MASK if pin == "Q_N" else drawn(name + "/" + pin)
    functions = {}
    for name in netlist.order():
        master, pins = netlist.instances[name]
        if master not in functions:
            functions[master] = [(pin, python_function(function))
                                 for pin, (direction, function) in netlist.cells[master]["pins"].items()
                                 if direction == "output" and function]
        inputs = {}
        for pin, net in pins.items():
            if netlist.direction(master, pin) == "input":
                if net not in values:
                    values[net] = drawn("net " + net)
                inputs[pin] = values[net]
        for pin, function in functions[master]:
            if pin in pins:
                values[pins[pin]] = eval(function, {"MASK": MASK}, inputs) & MASK
    return values


class Start:
    """The routed netlist, with each synthesized net found in it"""

    def __init__(self, netlist, synthesis, seed):
        self.netlist = netlist
        self.synthesis = synthesis
        self.values = signatures(netlist, seed)
        self.synthesized = signatures(synthesis, seed)
        self.nets = {}
        for net, value in self.values.items():
            if net in netlist.driver:
                self.nets.setdefault(value, []).append(net)

    def target(self, name):
        if name not in self.synthesized or name not in self.synthesis.driver:
            fail("the synthesized netlist has no net %s" % name)
        value = self.synthesized[name]
        if value in (0, MASK):
            fail("%s is constant in the patterns, so its values say nothing" % name)
        return value

    def rank(self, net):
        """The synthesized name first, then register outputs, other synthesized names and repair nets"""
        driver = self.netlist.driver[net][0]
        if not self.netlist.combinational(driver):
            return 1
        if net in self.synthesis.driver and self.synthesized.get(net) == self.values[net]:
            return 2
        return 3

    def find(self, name):
        value = self.target(name)
        if self.values.get(name) == value and name in self.netlist.driver:
            return name
        found = self.nets.get(value, [])
        if not found:
            inverted = self.nets.get(value ^ MASK, [])
            fail("no routed net carries %s%s" % (name, " (%s carry its complement)" % " ".join(inverted[:4]) if inverted else ""))
        return sorted(found, key=lambda net: (self.rank(net), net))[0]

    def find_point(self, spec):
        """A point's routed net and whether the edit must invert it. A point
        written !NET is the complement of the synthesized NET, which is all that
        synthesis kept of it. The routed net that carries the point itself is
        taken where repair made one, and the complement otherwise."""
        name = spec.lstrip("!")
        value = self.target(name) ^ (MASK if spec.startswith("!") else 0)
        for wanted, inverted in ((value, False), (value ^ MASK, True)):
            found = self.nets.get(wanted, [])
            if found:
                return sorted(found, key=lambda net: (self.rank(net), net))[0], inverted
        fail("no routed net carries %s or its complement" % spec)

    def check(self, net):
        """The start_net arguments that pin a net to its driver and, for a gate, the gate's inputs"""
        instance, pin = self.netlist.driver[net]
        master, pins = self.netlist.instances[instance]
        if not self.netlist.combinational(instance):
            return "%s %s {}" % (tcl(net), tcl("%s/%s" % (instance, pin)))
        inputs = sorted("%s=%s" % (other, pins[other]) for other in pins
                        if other != pin and self.netlist.direction(master, other) == "input"
                        and not other.startswith("V"))
        return "%s %s %s" % (tcl(net), tcl("%s/%s" % (instance, pin)), tcl(" ".join(inputs)))

    def id_gates(self, read_id):
        """The read mux gates of ID bits 0 and 1. Bit 0's ID term is the read
        decode at B1 of an a21oi beside the CONTROL term (decode and
        STREAM_ENABLE bit 0). Bit 1's CONTROL term is an a22oi on the same
        decode, with no ID term, since the base ID has bit 1 clear."""
        netlist = self.netlist

        def reaches(instance, bit):
            ends = netlist.fanout_registers(instance)
            wanted = {(netlist.register("u_register_file.read_data[%d]" % bit), "D")}
            return ends == wanted

        zero = [instance for instance, pin in netlist.loads[read_id]
                if pin == "B1" and re.sub(r"_\d+$", "", netlist.instances[instance][0]) == "sky130_fd_sc_hd__a21oi"
                and reaches(instance, 0)]
        if len(zero) != 1:
            fail("bit 0's ID term: %d a21oi gates read %s into read_data[0] alone" % (len(zero), read_id))
        zero = zero[0]
        pins = netlist.instances[zero][1]
        decode = [pins[name] for name in ("A1", "A2") if netlist.combinational(netlist.driver[pins[name]][0])]
        if len(decode) != 1:
            fail("%s: no single decode input beside a register" % zero)
        one = [instance for instance, pin in netlist.loads[decode[0]]
               if pin in ("A1", "B1") and re.sub(r"_\d+$", "", netlist.instances[instance][0]) == "sky130_fd_sc_hd__a22oi"
               and reaches(instance, 1)]
        if len(one) != 1:
            fail("bit 1's CONTROL term: %d a22oi gates read %s into read_data[1] alone" % (len(one), decode[0]))
        return zero, one[0]

    def asks_readers(self, name):
        """Readers of lane 0's ask and of its inverter and buffer copies, by polarity
        (0 for the inverted ask), with the copies' cells, which the edit leaves
        without loads"""
        netlist = self.netlist
        parity = {name: 0}
        frontier = [name]
        readers = []
        chain = []
        while frontier:
            net = frontier.pop()
            for instance, pin in sorted(netlist.loads[net]):
                if pin in ("SCD", "SCE"):
                    fail("lane 0's ask %s reaches a scan pin" % net)
                master, pins = netlist.instances[instance]
                family = re.sub(r"^sky130_fd_sc_hd__|_\d+$", "", master)
                if family in ("inv", "clkinv", "buf", "clkbuf"):
                    output = pins["Y" if "inv" in family else "X"]
                    parity[output] = parity[net] ^ (1 if "inv" in family else 0)
                    chain.append(instance)
                    frontier.append(output)
                    continue
                readers.append((instance, pin, net, parity[net]))
        if not readers:
            fail("lane 0's ask %s has no readers" % name)
        return readers, chain

    def grant_gate(self, net, polarity):
        """The gate that gives the tunnel's readers the grant or the forced term.
        Where the grant net comes from a two-input AND or an inverter, the gate
        takes that driver's inputs and its function, so the grant passes one
        gate, not two."""
        instance, _ = self.netlist.driver[net]
        master, pins = self.netlist.instances[instance]
        family = re.sub(r"^sky130_fd_sc_hd__|_\d+$", "", master)
        inputs = lambda *names: [tcl_net(pins[name]) for name in names]
        if family == "and2":
            a, b = inputs("A", "B")
            if polarity:
                return "a21o_1", "A1 %s A2 %s B1 $forced" % (a, b), "X"
            return "and3b_1", "A_N $forced B %s C %s" % (a, b), "X"
        if family in ("inv", "clkinv"):
            (a,) = inputs("A")
            if polarity:
                return "nand2b_1", "A_N $forced B %s" % a, "Y"
            return "nor2_1", "A %s B $forced" % a, "Y"
        if polarity:
            return "or2_1", "A $grant_net B $forced", "X"
        return "and2b_1", "A_N $forced B $grant_net", "X"

    def grant_nets(self):
        """Routed grant nets with their polarity and the reader pins that reach the tunnel's registers alone"""
        netlist = self.netlist
        found = []
        for signal in GRANT_SIGNALS:
            value = self.target(signal)
            carriers = [(net, 1) for net in self.nets.get(value, [])] + [(net, 0) for net in self.nets.get(value ^ MASK, [])]
            copies = {net for net, _ in carriers}
            for net, polarity in sorted(carriers):
                readers = []
                for instance, pin in sorted(netlist.loads[net]):
                    if pin in ("SCD", "SCE"):
                        continue
                    if not netlist.combinational(instance):
                        if instance.startswith(TUNNEL_REGISTERS):
                            readers.append("%s/%s" % (instance, pin))
                        continue
                    master, pins = netlist.instances[instance]
                    outputs = [other for pin_name, other in pins.items() if netlist.direction(master, pin_name) == "output"]
                    if outputs and all(other in copies for other in outputs):
                        continue
                    reached = netlist.fanout_registers(instance)
                    if reached and all(not isinstance(end, str) and end[0].startswith(TUNNEL_REGISTERS) for end in reached):
                        readers.append("%s/%s" % (instance, pin))
                if readers:
                    found.append((net, polarity, readers))
        if not found:
            fail("no grant net has readers that reach the tunnel's registers alone")
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the start's routed netlist")
    parser.add_argument("--synthesis", required=True, help="the start's synthesized netlist")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--start", required=True, help="name of the start in the edit's header, such as 'run 23'")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    cells = read_liberty(args.liberty)
    start = Start(Netlist(args.netlist, cells), Netlist(args.synthesis, cells), args.seed)
    lines = [
        "# ECO 1 edit of the routed base, written by eco/eco1_edit.py from the routed netlist",
        "# of %s (python3 eco/eco1_edit.py --netlist build/packetizer/final/packetizer.v" % args.start,
        "# --synthesis build/packetizer/synth/packetizer.v --liberty SLOW_LIB --start '%s'" % args.start,
        "# --out eco/eco1_edit.tcl). Do not edit by hand.",
        "",
    ]
    lines += HELPERS.splitlines()
    lines.append("")

    # Points
    lines.append("# Points of the start, with the synthesized net each carries")
    for key, value in POINTS.items():
        names = value if isinstance(value, list) else [value]
        for index, name in enumerate(names):
            label = "%s%d" % (key, index) if isinstance(value, list) else key
            net, inverted = start.find_point(name)
            note = "" if net == name else "  ;# %s" % name
            if not inverted:
                lines.append("set point(%s) [start_net %s]%s" % (label, start.check(net), note))
                continue
            lines.append("set complement [start_net %s]%s" % (start.check(net), note))
            lines.append("set point(%s) [new_cell %s%s_inverse inv_1 [list A $complement] Y]" % (label, PREFIX, label))
            lines.append("beside_driver $complement")
    lines.append("")

    readers, chain = start.asks_readers(start.find(POINTS["lane0_asks_n"]))
    moves = []
    for instance, pin, net, polarity in readers:
        moves.append("tunnel_pin %s %s [start_net_named %s] $%s" % (tcl(instance), pin, tcl(net), "asks_kept" if polarity else "asks_kept_n"))
    for instance in reversed(chain):
        moves.append("remove_unloaded %s" % tcl(instance))
    # The round robin's ask gate keeps the flop's own request. Its pin may read
    # the flop through a buffer that other readers share, which the edit
    # moves to the masked request, so the pin is tied back to the flop.
    asks_gate = start.netlist.driver[start.find(POINTS["lane0_asks_n"])][0]
    request = [name for name in start.netlist.instances if name.startswith("u_frame_scheduler.request[0]$")]
    if len(request) != 1:
        fail("no single flop of u_frame_scheduler.request[0]")
    request_value = start.values[start.netlist.pin(request[0], "Q")]
    master, pins = start.netlist.instances[asks_gate]
    request_pins = [pin for pin, net in sorted(pins.items())
                    if start.netlist.direction(master, pin) == "input" and start.values.get(net) == request_value]
    if len(request_pins) != 1:
        fail("%s reads the request flop on %d pins" % (asks_gate, len(request_pins)))
    id_zero, id_one = start.id_gates(start.find(POINTS["read_id"]))
    body = EDIT.replace("@SIBLING@", tcl(SIBLING)).replace("@ASKS_READERS@", "\n".join(moves))
    body = body.replace("@ID_ZERO@", tcl(id_zero)).replace("@ID_ONE@", tcl(id_one))
    body = body.replace("@ASKS_GATE_PIN@", "%s %s" % (tcl(asks_gate), request_pins[0]))
    lines += body.splitlines()

    lines.append("")
    lines.append("# Tunnel's readers of its grant")
    for index, (net, polarity, readers) in enumerate(start.grant_nets()):
        master, pins, output = start.grant_gate(net, polarity)
        lines.append("set grant_net [start_net %s]" % start.check(net))
        lines.append("set tunnel_grant [new_cell %stunnel_grant%d %s [list %s] %s]" % (PREFIX, index, master, pins, output))
        lines.append("beside_driver $grant_net")
        for reader in readers:
            inst, pin = reader.rsplit("/", 1)
            lines.append("tunnel_pin %s %s $grant_net $tunnel_grant" % (tcl(inst), pin))
    lines.append("")
    lines.append("place_new_cells")
    lines.append("buffer_d_readers $forced eco1_forced")
    lines.append("place_new_cells")
    lines.append("size_new_cells")
    open(args.out, "w").write("\n".join(lines) + "\n")


def tcl(word):
    return "{%s}" % word


def tcl_net(name):
    """A start net by name, as the edit script finds it"""
    return "[start_net_named %s]" % tcl(name)


HELPERS = r"""
# Helpers
# Names as the netlist writes them, without the database's escapes
proc plain {name} { string map {\\ ""} $name }
# A net is taken only with the driver and driver inputs it had in the
# netlist the edit was written from. Repair can put an inverter pair in
# front of a driver, which keeps the names and inverts the net.
proc start_net {name driver inputs} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco1 edit: net $name is gone" }
  set output [$net getFirstOutput]
  if {$output eq "NULL" || [plain "[[$output getInst] getName]/[[$output getMTerm] getName]"] ne $driver} {
    error "eco1 edit: net $name is no longer driven by $driver"
  }
  # A register's output is checked by its driver alone.
  if {![llength $inputs]} { return $net }
  set found {}
  foreach iterm [[$output getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend found [plain "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"]
  }
  if {[lsort $found] ne [lsort $inputs]} {
    error "eco1 edit: the driver of $name reads [lsort $found], not $inputs"
  }
  return $net
}
proc start_net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco1 edit: net $name is gone" }
  return $net
}
proc start_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco1 edit: instance $name is gone" }
  return $inst
}
proc start_pin {inst pin} {
  set iterm [[start_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco1 edit: $inst has no pin $pin" }
  return $iterm
}
proc register_q {name} { [start_pin $name Q] getNet }
proc new_cell {name master pins output} {
  set cell [$::db findMaster sky130_fd_sc_hd__$master]
  if {$cell eq "NULL"} { error "eco1 edit: no master $master" }
  # Cells are named apart from their nets (eco1_u_ against eco1_), since a
  # cell named like a net stops the netlist readers of sign-off.
  set inst [odb::dbInst_create $::block $cell [regsub {^eco1_} $name eco1_u_]]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $net eq "NULL" || $net eq ""} { error "eco1 edit: $name pin $pin has no net" }
    $iterm connect $net
  }
  lappend ::eco_cells $inst
  if {$output eq ""} { return $inst }
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm $output] connect $net
  return $net
}
proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}
# Readers of a net apart from scan inputs and the new cells. A buffer that
# also feeds a scan input stays on its net, and its functional readers are
# returned in its place, so the chains never pass a new gate.
proc feeds_scan {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} $master]} { return 0 }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in {SCD SCE} || [feeds_scan [$iterm getInst]]} { return 1 }
    }
  }
  return 0
}
proc functional_readers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $::eco_cells $inst] >= 0} continue
    if {[feeds_scan $inst]} {
      if {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} [[$inst getMaster] getName]]} {
        error "eco1 edit: [$inst getName] inverts [$net getName] into a scan path"
      }
      lappend found {*}[functional_readers [[$inst findITerm X] getNet]]
      continue
    }
    lappend found $iterm
  }
  return $found
}
proc substitute {net new {keep {}}} {
  foreach iterm [functional_readers $net] {
    if {[[$iterm getInst] getName] in $keep} continue
    move_pin $iterm $new
  }
}
proc at_d {register name master pins} {
  set d [start_pin $register D]
  set old [$d getNet]
  set new [new_cell $name $master [string map [list @D $old] $pins] X]
  move_pin $d $new
}
# A start cell goes once its output has no loads left, and its output net with it.
proc remove_unloaded {name} {
  set inst [start_inst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { error "eco1 edit: $name still has loads" }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    return
  }
  odb::dbInst_destroy $inst
}
# A start gate gives way to a new one in its place, on the same output net:
# MAP pairs the new cell's pins with the old one's, and EXTRA adds pins.
proc replace_gate {name new_name master map extra} {
  set old [start_inst $name]
  set pins {}
  foreach {pin old_pin} $map {
    set net [[$old findITerm $old_pin] getNet]
    if {$net eq "NULL"} { error "eco1 edit: $name/$old_pin is on no net" }
    lappend pins $pin $net
  }
  set output [[$old findITerm Y] getNet]
  lassign [$old getLocation] x y
  odb::dbInst_destroy $old
  set inst [new_cell $new_name $master [concat $pins $extra] ""]
  [$inst findITerm Y] connect $output
  lappend ::pinned_cells $inst
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc tunnel_pin {inst pin old new} {
  set iterm [start_pin $inst $pin]
  if {[$iterm getNet] ne $old} { error "eco1 edit: $inst/$pin no longer reads [$old getName]" }
  move_pin $iterm $new
}
# A tap buffer stands beside the driver of a start net that the count logic
# reads, so the start net, which is on the grant loop's paths, gains only a
# short stub, and the buffer drives the long wire to the new cells.
proc tap {net name} {
  set buffer [new_cell $name buf_1 [list A $net] X]
  beside_driver $net
  return $buffer
}
# The last new cell is placed at the driver of NET and stays there.
proc beside_driver {net} {
  set driver [[$net getFirstOutput] getInst]
  set inst [lindex $::eco_cells end]
  lappend ::pinned_cells $inst
  $inst setLocation {*}[$driver getLocation]
  $inst setPlacementStatus PLACED
}
# First places: a new cell sits near the readers of its output, pulled a
# little toward its inputs, so a gate at a D pin lands beside its flop.
proc place_new_cells {} {
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $::eco_cells {
      if {[lsearch -exact $::pinned_cells $inst] >= 0} continue
      set sums {output {0 0 0} input {0 0 0}}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set side [expr {[$iterm isOutputSignal] ? "output" : "input"}]
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ([lsearch -exact $::eco_cells $neighbour] >= 0 && [$neighbour getPlacementStatus] eq "NONE")} continue
          lassign [$neighbour getLocation] x y
          lassign [dict get $sums $side] sx sy count
          dict set sums $side [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
        }
      }
      set total_x 0.0
      set total_y 0.0
      set weight 0.0
      foreach side {output input} share {4.0 1.0} {
        lassign [dict get $sums $side] sx sy count
        if {!$count} continue
        set total_x [expr {$total_x + $share * $sx / $count}]
        set total_y [expr {$total_y + $share * $sy / $count}]
        set weight [expr {$weight + $share}]
      }
      if {$weight > 0} {
        $inst setLocation [expr {round($total_x / $weight)}] [expr {round($total_y / $weight)}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $::eco_cells {
    if {[$inst getPlacementStatus] eq "NONE"} { error "eco1 edit: [$inst getName] meets no placed cell" }
  }
}

# Buffers for the readers of NET at D pins, one per 150 um square of their
# places, behind a copy of the net's driver. The readers that feed logic stay
# on the driver itself, whose load is then a few pins.
proc buffer_d_readers {net name} {
  set dbu [$::block getDbUnitsPerMicron]
  set size [expr {150 * $dbu}]
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} { set output [$other getNet] }
    }
    if {$output eq "" || $output eq "NULL"} continue
    set at_d 1
    foreach reader [$output getITerms] {
      if {[$reader isInputSignal] && [[$reader getMTerm] getName] ne "D"} { set at_d 0 }
    }
    if {!$at_d} continue
    lassign [$inst getLocation] x y
    dict lappend groups "[expr {$x / $size}] [expr {$y / $size}]" $iterm
  }
  if {![dict size $groups]} { error "eco1 edit: [$net getName] has no readers at D pins" }
  set driver [$net getFirstOutput]
  set pins {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set master [string map {sky130_fd_sc_hd__ {}} [[[$driver getInst] getMaster] getName]]
  set copy [new_cell ${name}_d $master $pins [[$driver getMTerm] getName]]
  set index 0
  foreach key [lsort [dict keys $groups]] {
    set buffer [new_cell ${name}_buffer$index buf_2 [list A $copy] X]
    foreach iterm [dict get $groups $key] { move_pin $iterm $buffer }
    incr index
  }
}

# Drive strength by load: reader pins and the span of the wire to them
proc size_new_cells {} {
  set dbu [$::block getDbUnitsPerMicron]
  # Twice, since a reader's size sets its driver's load
  for {set round 0} {$round < 2} {incr round} {
    foreach inst $::eco_cells {
      set master [[$inst getMaster] getName]
      if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> family strength]} continue
      if {[string match *df* $family]} continue
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
      }
      if {$output eq "" || $output eq "NULL"} continue
      lassign [$inst getLocation] x_low y_low
      set x_high $x_low
      set y_high $y_low
      set load 0.0
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set reader [$iterm getInst]
        set reader_strength 1
        regexp {_(\d+)$} [[$reader getMaster] getName] -> reader_strength
        set load [expr {$load + 2.0 + 1.5 * max($reader_strength, 1)}]
        lassign [$reader getLocation] x y
        set x_low [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
      }
      # About 0.2 fF a micron of wire
      set load [expr {$load + 0.2 * (($x_high - $x_low) + ($y_high - $y_low)) / $dbu}]
      set wanted [expr {$load <= 10 ? 1 : ($load <= 25 ? 2 : ($load <= 60 ? 4 : 8))}]
      if {[string match *buf* $family]} { set wanted [expr {max(2, $wanted)}] }
      set cell NULL
      foreach choice {8 4 2 1} {
        if {$choice > $wanted} continue
        set cell [$::db findMaster ${family}_$choice]
        if {$cell ne "NULL"} break
      }
      if {$cell eq "NULL"} { error "eco1 edit: no size of $family" }
      if {[$cell getName] ne $master} { $inst swapMaster $cell }
    }
  }
}

# Registers by their RTL name, the part of the flop's name before the $
proc start_inst_like {register} {
  if {![info exists ::registers($register)]} { error "eco1 edit: no flop of register $register" }
  return $::registers($register)
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "\$" $name] > 0 && [string match *df* [[$inst getMaster] getName]]} {
    set registers([string map {\\ ""} [string range $name 0 [expr {[string first "\$" $name] - 1}]]]) $inst
  }
}
set db [ord::get_db]
set eco_cells {}
set pinned_cells {}
"""

EDIT = r"""
# Wait count
set sibling [start_inst_like @SIBLING@]
set clock [[$sibling findITerm CLK] getNet]
set scan_enable [[$sibling findITerm SCE] getNet]
set reset [[$sibling findITerm RESET_B] getNet]
set wait {}
# New names escape their brackets as the start's names do.
set bracket [expr {[string first "\\\[" [[[$sibling findITerm Q] getNet] getName]] >= 0 ? "\\" : ""}]
foreach bit {0 1 2} {
  lappend wait [odb::dbNet_create $block "u_frame_scheduler.tunnel_wait${bracket}\[$bit${bracket}\]"]
}

# Forced term, from registers and the round robin's ask
set request0 [register_q [[start_inst_like {u_frame_scheduler.request[0]}] getName]]
set tunnel_ready1 [register_q [[start_inst_like {u_tunnel.segment_ready[1]}] getName]]
# The tunnel's ready flag is read from the start's strong inverted copy, which
# already runs to the round robin, rather than from its flop. Each gate below
# takes the inverted wait bit and that copy itself, so the ready flag, which
# comes from the far end of the tunnel, passes one new gate on its way to
# either lane's round robin.
set due_n [new_cell eco1_due_n inv_1 [list A [lindex $wait 2]] Y]
# Lane 0's ask, as the start's round robin computes it from the request flop.
# Its gate drove one inverter in the start, so the new readers take copies
# through two inverters beside it: one for the round robin's masked ask, the
# other for the forced term and lane 1's masks, which are spread wider.
set asks [new_cell eco1_asks inv_1 [list A $point(lane0_asks_n)] Y]
beside_driver $point(lane0_asks_n)
set asks_copy [new_cell eco1_asks_copy inv_1 [list A $point(lane0_asks_n)] Y]
beside_driver $point(lane0_asks_n)
set due_ready [new_cell eco1_due_ready nor2_1 [list A $due_n B $point(tunnel_ready0_n)] Y]
# The forced term's readers are the grant registers, up to 200 um away, so it
# takes a copy of the due term of its own.
set forced [new_cell eco1_forced and2_1 [list A $asks_copy B [new_cell eco1_due_ready_copy nor2_1 [list A $due_n B $point(tunnel_ready0_n)] Y]] X]

# Lane 0 asks for nothing while forced
# The round robin's copy of the ask is masked after its gate, so that the
# ready flag meets the round robin one gate later than in the start. The
# other readers of the request flop, in the credit logic, take a masked flop.
set request0_kept [new_cell eco1_request0_kept o21a_1 [list A1 $due_n A2 $point(tunnel_ready0_n) B1 $request0] X]
substitute $request0 $request0_kept [list [[[$point(lane0_asks_n) getFirstOutput] getInst] getName]]
move_pin [start_pin @ASKS_GATE_PIN@] $request0
set asks_kept_n [new_cell eco1_asks_kept_n o21ai_1 [list A1 $due_n A2 $point(tunnel_ready0_n) B1 $asks] Y]
set asks_kept [new_cell eco1_asks_kept inv_1 [list A $asks_kept_n] Y]
@ASKS_READERS@

# Lane 1 decides as after lane 0's tunnel grant: no tunnel, search from stream 0
# Each mask is one gate, x and not (ask and due), that takes the forced
# term's parts.
set tunnel_ready1_kept [new_cell eco1_tunnel_ready1 a21boi_1 [list A1 $asks_copy A2 $due_ready B1_N $tunnel_ready1] Y]
substitute $tunnel_ready1 $tunnel_ready1_kept
foreach bit {0 1 2 3} {
  set pointer [register_q [[start_inst_like "u_frame_scheduler.pointer\[$bit\]"] getName]]
  set pointer_kept [new_cell eco1_pointer$bit a21boi_1 [list A1 $asks_copy A2 $due_ready B1_N $pointer] Y]
  substitute $pointer $pointer_kept
}

# Lane 0's grant registers take the tunnel's segment
at_d [[start_inst_like {u_frame_scheduler.segment_granted[0]}] getName] eco1_granted0 or2_1 [list A @D B $forced]
set header_ones {0 1 2 3 4 16 17}
for {set bit 0} {$bit < 32} {incr bit} {
  set register "u_frame_scheduler.granted_header\[$bit\]"
  set register [[start_inst_like $register] getName]
  if {$bit in $header_ones} {
    at_d $register eco1_header$bit or2_1 [list A @D B $forced]
  } elseif {$bit >= 8 && $bit <= 15} {
    set number [register_q [[start_inst_like "u_tunnel.number\[[expr {$bit - 8}]\]"] getName]]
    at_d $register eco1_header$bit mux2_1 [list A0 @D A1 $number S $forced]
  } elseif {$bit >= 18 && $bit <= 21} {
    at_d $register eco1_header$bit mux2_1 [list A0 @D A1 $point(tunnel_header$bit) S $forced]
  } else {
    at_d $register eco1_header$bit and2b_1 [list A_N $forced B @D]
  }
}
for {set bit 0} {$bit < 4} {incr bit} {
  set slot [register_q [[start_inst_like "u_tunnel.grant_pointer\[$bit\]"] getName]]
  at_d [[start_inst_like "u_frame_scheduler.granted_slot\[$bit\]"] getName] eco1_slot$bit mux2_1 [list A0 @D A1 $slot S $forced]
}

# Lane 0's booking behind the tunnel's segment
# Bits 6 and 7 come from the start's inverted sum nets, so they hold for any
# early_booking value and not only for the table's, which keep bits 6 and 7 low.
set late_sum6_n [new_cell eco1_late_sum6_n xnor2_1 [list A $point(late_sum6_low) B $point(late_carry6)] Y]
for {set bit 0} {$bit < 8} {incr bit} {
  if {$bit < 6} {
    set booked [new_cell eco1_booked_tunnel$bit mux2_1 [list A0 $point(early_sum$bit) A1 $point(late_sum$bit) S $point(booked_late0)] X]
  } elseif {$bit == 6} {
    set booked [new_cell eco1_booked_tunnel6 mux2i_1 [list A0 $point(early_sum6_n) A1 $late_sum6_n S $point(booked_late0)] Y]
  } else {
    set booked [new_cell eco1_booked_tunnel7 mux2i_1 [list A0 $point(early_sum7_n) A1 $point(late_sum7_n) S $point(booked_late0)] Y]
  }
  at_d [[start_inst_like "u_frame_scheduler.booked\[$bit\]"] getName] eco1_booked$bit mux2_1 [list A0 @D A1 $booked S $forced]
}
set asks [new_cell eco1_request_tunnel mux2_1 [list A0 $point(early_asks) A1 $point(late_asks) S $point(booked_late0)] X]
at_d [[start_inst_like {u_frame_scheduler.request[0]}] getName] eco1_request0 mux2_1 [list A0 @D A1 $asks S $forced]

# Wait count: cleared by a tunnel grant, steps at frame cycle 50 while the tunnel waits
set won0 [tap $point(tunnel_won0) eco1_won0_tap]
set won1 [tap $point(tunnel_won1) eco1_won1_tap]
set idle [tap $point(tunnel_idle) eco1_idle_tap]
set clear [new_cell eco1_clear or3_1 [list A $forced B $won0 C $won1] X]
set step [new_cell eco1_step nor3_1 [list A $point(frame_cycle50_n) B [lindex $wait 2] C $idle] Y]
set sum0 [new_cell eco1_wait0_sum xor2_1 [list A [lindex $wait 0] B $step] X]
set next0 [new_cell eco1_wait0_next nor2b_1 [list A $clear B_N $sum0] Y]
set carry1 [new_cell eco1_wait1_carry and2_1 [list A [lindex $wait 0] B $step] X]
set sum1 [new_cell eco1_wait1_sum xor2_1 [list A [lindex $wait 1] B $carry1] X]
set next1 [new_cell eco1_wait1_next nor2b_1 [list A $clear B_N $sum1] Y]
set sum2 [new_cell eco1_wait2_sum a31o_1 [list A1 $carry1 A2 [lindex $wait 1] A3 $step B1 [lindex $wait 2]] X]
set next2 [new_cell eco1_wait2_next nor2b_1 [list A $clear B_N $sum2] Y]

# Wait count flops on the sibling's clock leaf, after it in its scan chain
set scan_from [[$sibling findITerm Q] getNet]
set successor ""
foreach iterm [$scan_from getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { set successor $iterm }
}
# A sibling at the end of its chain hands its place to the last new flop:
# the successor is then the buffer toward the scan-out pin.
proc toward_scan_out {inst} {
  if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm X] getNet]
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [toward_scan_out [$iterm getInst]]} { return 1 }
  }
  return 0
}
if {$successor eq ""} {
  foreach iterm [$scan_from getITerms] {
    if {[$iterm isInputSignal] && [toward_scan_out [$iterm getInst]]} { set successor $iterm }
  }
}
if {$successor eq ""} { error "eco1 edit: no scan successor of [$sibling getName]" }
# Bit 2, the due flag, drives the masks ahead of both round robins.
foreach bit {0 1 2} next [list $next0 $next1 $next2] master {sdfrtp_1 sdfrtp_1 sdfrtp_2} {
  set flop [new_cell "u_frame_scheduler.tunnel_wait${bracket}\[$bit${bracket}\]\$eco" $master \
    [list CLK $clock D $next SCD $scan_from SCE $scan_enable RESET_B $reset] ""]
  [$flop findITerm Q] connect [lindex $wait $bit]
  set scan_from [lindex $wait $bit]
}
move_pin $successor $scan_from

# ID low byte 0x02
# The ID term moves from bit 0's read mux gate to bit 1's, each gate replaced
# in its place. Gates at the read registers' D pins, as before, stood 30 to
# 40 um off in full rows, on the read mux's longest paths (run record 25).
replace_gate @ID_ZERO@ eco1_id0 nand2_1 {A A1 B A2} {}
replace_gate @ID_ONE@ eco1_id1 a221oi_1 {A1 A1 A2 A2 B1 B1 B2 B2} [list C1 $point(read_id)]
"""

if __name__ == "__main__":
    main()
