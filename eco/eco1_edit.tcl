# ECO 1 edit of the routed base, written by eco/eco1_edit.py from the routed netlist
# of run 31 (python3 eco/eco1_edit.py --netlist build/packetizer/final/packetizer.v
# --synthesis build/packetizer/synth/packetizer.v --liberty SLOW_LIB --start 'run 31'
# --out eco/eco1_edit.tcl). Do not edit by hand.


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

# Points of the start, with the synthesized net each carries
set point(tunnel_header18) [start_net {_02366_} {_35586_/Y} {A=u_tunnel.count[0]}]
set point(tunnel_header19) [start_net {_02368_} {_35588_/Y} {A1=_02366_ A2=net12199 B1=_02367_}]
set point(tunnel_header20) [start_net {_02374_} {_35594_/X} {A0=_01087_ A1=u_tunnel.count[2] S=_02367_}]
set point(tunnel_header21) [start_net {_02382_} {_35602_/Y} {A=_02381_ B=net3161}]
set point(booked_late0) [start_net {_06380_} {_39531_/Y} {A=_06092_}]
set point(late_sum0) [start_net {_06364_} {_39520_/X} {A1=_02249_ A2=_03143_ B1=_06363_}]
set point(late_sum1) [start_net {_30344_} {_63335_/Y} {A1=_06364_ A2=_06366_ B1=_30306_}]
set point(late_sum2) [start_net {_30308_} {_63303_/SUM} {A=_02366_ B=_30306_ CIN=_06362_}]
set point(late_sum3) [start_net {_30310_} {_63304_/SUM} {A=net12454 B=_06361_ CIN=_30307_}]
set point(late_sum4) [start_net {_30312_} {_63305_/SUM} {A=_02375_ B=_06352_ CIN=_30309_}]
set point(late_sum5) [start_net {_30314_} {_63306_/SUM} {A=net3982 B=_06354_ CIN=_30311_}]
set point(late_sum6_low) [start_net {_06356_} {_39512_/SUM} {A=u_frame_scheduler.booked[6] B=u_frame_scheduler.lead[6] CIN=_06353_}]
set point(late_carry6) [start_net {_30313_} {_63306_/COUT} {A=net3982 B=_06354_ CIN=_30311_}]
set complement [start_net {_30409_} {_63395_/Y} {A=_06358_ B=_30316_}]  ;# !_30409_
set point(late_sum7_n) [new_cell eco1_late_sum7_n_inverse inv_1 [list A $complement] Y]
beside_driver $complement
set point(early_sum0) [start_net {_02180_} {_35402_/Y} {A=u_frame_scheduler.early_booking[0]}]
set complement [start_net {_30342_} {_63333_/X} {A=_05528_ B=_02180_}]  ;# !_30342_
set point(early_sum1) [new_cell eco1_early_sum1_inverse inv_1 [list A $complement] Y]
beside_driver $complement
set point(early_sum2) [start_net {_05531_} {_38719_/SUM} {A=_02366_ B=u_frame_scheduler.early_booking[2] CIN=_05529_}]
set point(early_sum3) [start_net {_05533_} {_38720_/SUM} {A=net12454 B=u_frame_scheduler.early_booking[3] CIN=_05530_}]
set point(early_sum4) [start_net {_05535_} {_38721_/SUM} {A=_02375_ B=u_frame_scheduler.early_booking[4] CIN=_05532_}]
set point(early_sum5) [start_net {_05537_} {_38722_/SUM} {A=net3982 B=u_frame_scheduler.early_booking[5] CIN=_05534_}]
set complement [start_net {_30399_} {_63385_/X} {A0=net1187 A1=_30398_ S=_05536_}]  ;# !_30399_
set point(early_sum6_n) [new_cell eco1_early_sum6_n_inverse inv_1 [list A $complement] Y]
beside_driver $complement
set point(early_sum7_n) [start_net {_30419_} {_63405_/X} {A=net1188 B=_30398_}]
set point(late_asks) [start_net {_32617_} {_65567_/Y} {A1=net9688 A2=_32615_ B1=_32602_}]
set point(early_asks) [start_net {_07386_} {_40531_/Y} {A1=_02382_ A2=_07378_ B1=_07379_ B2=_07385_}]
set point(tunnel_won0) [start_net {_01489_} {_34711_/Y} {A=_01348_ B=_01488_}]  ;# _10203_
set point(tunnel_won1) [start_net {_04002_} {remap18343/Y} {A=_03948_ B=_03925_ C=_03929_}]  ;# _19853_
set point(frame_cycle50_n) [start_net {_22828_} {_55885_/X} {A=u_frame_scheduler.cycle[0] B=net1164 C=net3419}]
set point(tunnel_idle) [start_net {_01089_} {_34311_/X} {A=net12199 B=_01087_ C=_19859_}]
set point(read_id) [start_net {net3997} {rebuffer3997/Y} {A=_02897_}]  ;# _02898_
set point(tunnel_ready0_n) [start_net {_01023_} {_34245_/Y} {A=u_tunnel.segment_ready[0]}]
set point(lane0_asks_n) [start_net {_04160_} {remap22911/Y} {A=_01020_ B=net446 C=net2115 D=u_register_file.copy_lane_enable[0]}]


# Wait count
set sibling [start_inst_like {u_frame_scheduler.booked[0]}]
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
move_pin [start_pin {remap22911} A] $request0
set asks_kept_n [new_cell eco1_asks_kept_n o21ai_1 [list A1 $due_n A2 $point(tunnel_ready0_n) B1 $asks] Y]
set asks_kept [new_cell eco1_asks_kept inv_1 [list A $asks_kept_n] Y]
tunnel_pin {_37377_} B [start_net_named {_04160_}] $asks_kept_n
tunnel_pin {_37380_} B [start_net_named {_04160_}] $asks_kept_n
tunnel_pin {_37383_} B [start_net_named {_04160_}] $asks_kept_n
tunnel_pin {_37386_} B [start_net_named {_04160_}] $asks_kept_n
tunnel_pin {_37389_} A [start_net_named {_04160_}] $asks_kept_n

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
replace_gate {_36118_} eco1_id0 nand2_1 {A A1 B A2} {}
replace_gate {_36139_} eco1_id1 a221oi_1 {A1 A1 A2 A2 B1 B1 B2 B2} [list C1 $point(read_id)]

# Tunnel's readers of its grant
set grant_net [start_net {_19854_} {_52935_/X} {A_N=net16468 B=net16100}]
set tunnel_grant [new_cell eco1_tunnel_grant0 and2b_1 [list A_N $forced B $grant_net] X]
beside_driver $grant_net
tunnel_pin {_55859_} B $grant_net $tunnel_grant
tunnel_pin {_55860_} A $grant_net $tunnel_grant
tunnel_pin {_56008_} B2 $grant_net $tunnel_grant
tunnel_pin {_56017_} B2 $grant_net $tunnel_grant
tunnel_pin {_62863_} C $grant_net $tunnel_grant
tunnel_pin {remap23157} B1 $grant_net $tunnel_grant
set grant_net [start_net {_22801_} {_55858_/Y} {A=_19854_}]
set tunnel_grant [new_cell eco1_tunnel_grant1 nand2b_1 [list A_N $forced B [start_net_named {_19854_}]] Y]
beside_driver $grant_net
tunnel_pin {_56008_} A2 $grant_net $tunnel_grant
tunnel_pin {_56010_} A $grant_net $tunnel_grant
tunnel_pin {_56011_} A2 $grant_net $tunnel_grant
tunnel_pin {_56013_} A $grant_net $tunnel_grant
tunnel_pin {_56014_} A1 $grant_net $tunnel_grant
tunnel_pin {_56017_} A2 $grant_net $tunnel_grant
tunnel_pin {_56018_} B $grant_net $tunnel_grant
tunnel_pin {_62870_} A $grant_net $tunnel_grant
tunnel_pin {_62882_} C $grant_net $tunnel_grant
tunnel_pin {remap23158} A $grant_net $tunnel_grant
set grant_net [start_net {_10209_} {_43306_/Y} {A=net16100}]
set tunnel_grant [new_cell eco1_tunnel_grant2 nand2b_1 [list A_N $forced B [start_net_named {net16100}]] Y]
beside_driver $grant_net
tunnel_pin {_53113_} A $grant_net $tunnel_grant
tunnel_pin {_53212_} A $grant_net $tunnel_grant
set grant_net [start_net {net16100} {rebuffer17868/X} {A=_20026_}]
set tunnel_grant [new_cell eco1_tunnel_grant3 and2b_1 [list A_N $forced B $grant_net] X]
beside_driver $grant_net
tunnel_pin {_52935_} B $grant_net $tunnel_grant
tunnel_pin {_53107_} B $grant_net $tunnel_grant
tunnel_pin {_53109_} B $grant_net $tunnel_grant

place_new_cells
buffer_d_readers $forced eco1_forced
place_new_cells
size_new_cells
