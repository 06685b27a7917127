#!/usr/bin/env python3
"""ECO 1 edit of the routed base: writes eco/eco1_edit.tcl.

Lane 0 is made to ask for nothing while the tunnel is forced, so the base
logic decides lane 1, the credits and the streams as if lane 0 had taken the
tunnel. The registers and tunnel pins that see lane 0's winner then take the
tunnel's grant from new cells.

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
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_points import Netlist, python_function, read_liberty  # noqa: E402

PREFIX = "eco1_"
PATTERNS = 16384
MASK = (1 << PATTERNS) - 1

# Nets of the synthesized netlist, by function
POINTS = {
    "lane_room0": "g_lane[0].u_framer.segment_room",
    "config_ready": "u_register_file.config_valid",
    "tunnel_header18": "_04625_",
    "tunnel_header19": "_19773_",
    "tunnel_header20": "_05089_",
    "tunnel_header21": "_05830_",
    "booked_late0": "_30369_",
    "late_sum": ["_19336_", "_30409_", "_30435_", "_30443_", "_30448_", "_30478_"],
    "late_sum6_low": "_30498_",
    "late_carry6": "_30477_",
    "late_sum7_n": "_30516_",
    "early_sum": ["_19745_", "_30410_", "_19777_", "_19779_", "_19781_", "_19783_"],
    "early_sum6_n": "_30495_",
    "early_sum7_n": "_30527_",
    "late_asks": "_32646_",
    "early_asks": "_32648_",
    "tunnel_won0": "_19154_",
    "tunnel_won1": "_02437_",
    "frame_cycle50_n": "_16239_",
    "tunnel_idle": "_01764_",
    "read_id": "_02789_",
}

# Lane 0's tunnel grant and the tunnel's credit win, as synthesized. Every
# routed net that carries one of them or its complement is a grant net, and
# its reader pins whose logic reaches the tunnel's registers alone take the
# forced term. Readers that also reach other registers stay, as in the
# synthesized netlist's own split.
GRANT_SIGNALS = ["_19699_", "_19154_"]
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
            net = start.find(name)
            note = "" if net == name else "  ;# %s" % name
            lines.append("set point(%s) [start_net %s]%s" % (label, start.check(net), note))
    lines.append("")

    body = EDIT.replace("@SIBLING@", tcl(SIBLING))
    lines += body.splitlines()

    lines.append("")
    lines.append("# Tunnel's readers of its grant")
    for index, (net, polarity, readers) in enumerate(start.grant_nets()):
        master = "or2_1" if polarity else "and2b_1"
        pins = "A $grant_net B $forced" if polarity else "A_N $forced B $grant_net"
        lines.append("set grant_net [start_net %s]" % start.check(net))
        lines.append("set tunnel_grant [new_cell %stunnel_grant%d %s [list %s] X]" % (PREFIX, index, master, pins))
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
proc tunnel_pin {inst pin old new} {
  set iterm [start_pin $inst $pin]
  if {[$iterm getNet] ne $old} { error "eco1 edit: $inst/$pin no longer reads [$old getName]" }
  move_pin $iterm $new
}
# First places: a new cell sits near the readers of its output, pulled a
# little toward its inputs, so a gate at a D pin lands beside its flop.
proc place_new_cells {} {
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $::eco_cells {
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

# Forced term, from registers
set request0 [register_q [[start_inst_like {u_frame_scheduler.request[0]}] getName]]
set tunnel_ready0 [register_q [[start_inst_like {u_tunnel.segment_ready[0]}] getName]]
set tunnel_ready1 [register_q [[start_inst_like {u_tunnel.segment_ready[1]}] getName]]
set lane_enable0 [register_q [[start_inst_like {u_register_file.copy_lane_enable[0]}] getName]]
set due_ready_n [new_cell eco1_due_ready_n nand2_1 [list A [lindex $wait 2] B $tunnel_ready0] Y]
set asks_n [new_cell eco1_lane0_asks_n nand4_1 [list A $request0 B $point(lane_room0) C $lane_enable0 D $point(config_ready)] Y]
set forced [new_cell eco1_forced nor2_1 [list A $asks_n B $due_ready_n] Y]

# Lane 0 asks for nothing while forced
set request0_kept [new_cell eco1_request0_kept and2_1 [list A $due_ready_n B $request0] X]
substitute $request0 $request0_kept

# Lane 1 decides as after lane 0's tunnel grant: no tunnel, search from stream 0
set tunnel_ready1_kept [new_cell eco1_tunnel_ready1 and2b_1 [list A_N $forced B $tunnel_ready1] X]
substitute $tunnel_ready1 $tunnel_ready1_kept
foreach bit {0 1 2 3} {
  set pointer [register_q [[start_inst_like "u_frame_scheduler.pointer\[$bit\]"] getName]]
  set pointer_kept [new_cell eco1_pointer$bit and2b_1 [list A_N $forced B $pointer] X]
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
set clear [new_cell eco1_clear or3_1 [list A $forced B $point(tunnel_won0) C $point(tunnel_won1)] X]
set step [new_cell eco1_step nor3_1 [list A $point(frame_cycle50_n) B [lindex $wait 2] C $point(tunnel_idle)] Y]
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
if {$successor eq ""} { error "eco1 edit: no scan successor of [$sibling getName]" }
foreach bit {0 1 2} next [list $next0 $next1 $next2] {
  set flop [new_cell "u_frame_scheduler.tunnel_wait${bracket}\[$bit${bracket}\]\$eco" sdfrtp_1 \
    [list CLK $clock D $next SCD $scan_from SCE $scan_enable RESET_B $reset] ""]
  [$flop findITerm Q] connect [lindex $wait $bit]
  set scan_from [lindex $wait $bit]
}
move_pin $successor $scan_from

# ID low byte 0x02
at_d [[start_inst_like {u_register_file.read_data[0]}] getName] eco1_id0 and2b_1 [list A_N $point(read_id) B @D]
at_d [[start_inst_like {u_register_file.read_data[1]}] getName] eco1_id1 or2_1 [list A @D B $point(read_id)]
"""

if __name__ == "__main__":
    main()
