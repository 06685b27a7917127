# Packetizer functional ECO: a netlist edit laid into a routed database
source flow/settings.tcl
set out_dir $::env(STAGE_DIR)
set eco $::env(ECO_NAME)
set edit_script $::env(ECO_EDIT)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Modes and corners, with the clock trees built
set shift_sdc constraints/packetizer_shift.sdc
set_mode func
set_mode shift
set scenes {func_slow func_fast shift_slow shift_fast}
foreach scene $scenes {
  lassign [split $scene _] mode corner
  define_scene $scene -mode $mode -liberty [list [expr {$corner eq "slow" ? $slow_lib : $fast_lib}] $sram_lib]
}
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment met2-met4 $upper_routing_adjustment
set_placement_padding -masters $tie_cell -left 1 -right 1
# Run 16 was placed before and2_0 got its left site, and with that padding
# the legality check fails on start cells (184 padding faults). The row
# search below keeps the site free for new and slid cells instead.

# Extracted parasitics
# As in the routed repair stage: the kit's rules at max for the slow corner
# and at min for the fast one, with the technology LEF's layer resistance put
# back first, since the estimates' set_layer_rc writes over it.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set layer_resistance {}
set file [open $tech_lef]
set layer ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
  if {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
    dict set layer_resistance $layer $ohms
  }
}
close $file
proc use_lef_resistance {} {
  dict for {name ohms} $::layer_resistance { [[ord::get_db_tech] findLayer $name] setResistance $ohms }
}
proc extract {} {
  global rules out_dir scenes rc_file
  use_lef_resistance
  foreach corner {slow fast} rc {max min} {
    extract_parasitics -ext_model_file $rules.$rc.calibre -allow_connection_faults
    write_spef $out_dir/$corner.spef
  }
  foreach scene $scenes {
    read_spef -corner $scene $out_dir/[lindex [split $scene _] 1].spef
  }
  source $rc_file
}

# Worst setup and hold over every scene, of the whole block or through some nets
proc worst {side {nets {}}} {
  set worst inf
  foreach scene $::scenes {
    if {![llength $nets]} {
      set worst [expr {min($worst, [worst_slack -$side -scene $scene])}]
      continue
    }
    foreach path [find_timing_paths -path_delay $side -through $nets -scene $scene -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Start figures
extract
set setup_start [worst max]
set hold_start [worst min]
report_checks -path_delay max -scene func_slow -group_path_count 5 -digits 3 > $out_dir/setup_start.rpt

# Start state
# Places, masters, placement status and pin nets of every start cell, fill
# aside. The nets of a pin that the edit moves are rerouted.
remove_fillers
proc pin_nets {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend found [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $found
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set start_place($name) [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  set start_pins($name) [pin_nets $inst]
}

global_route -start_incremental -allow_congestion

# Edit
# The edit script runs at global level with $block set, and leaves each new
# cell placed near its loads.
source $edit_script

set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_place($name)]} {
    lappend added $inst
    foreach {pin net} [pin_nets $inst] {
      if {$net ne ""} { dict set changed $net 1 }
    }
    continue
  }
  set pins [pin_nets $inst]
  if {$pins eq $start_pins($name)} continue
  foreach {pin net} $pins {old_pin old} $start_pins($name) {
    if {$net ne $old} {
      if {$net ne ""} { dict set changed $net 1 }
      if {$old ne ""} { dict set changed $old 1 }
    }
  }
}
# A cell the edit removed leaves its nets with one pin fewer, so they are rerouted too.
set removed 0
foreach name [array names start_place] {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed
  foreach {pin net} $start_pins($name) {
    if {$net ne "" && [$block findNet $net] ne "NULL"} { dict set changed $net 1 }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} { error "$eco: the edit left [$inst getName] unplaced" }
  set target([$inst getName]) [$inst getLocation]
}
if {![llength $added]} { error "$eco: the edit added no cell" }
puts "$eco: [llength $added] cells added, $removed removed, [dict size $changed] nets changed"

# Room in the rows
# The rows around the scheduler are close to full, and the legalizer alone
# either sends the new cells hundreds of microns away (start cells locked) or
# moves several hundred start cells (start cells free near the targets). Each
# new cell therefore takes a gap in a row near its first place, widened where
# needed by sliding its neighbours in that row into the gaps beside them.
# A slide moves only logic cells, keeps every start cell within the limit of
# its start place, and the choice weighs the distance from the first place
# against the start cells that move.
set most_moved 200
set max_displacement 10.0
set most_added 150
set reach 150.0
set move_cost 2.0
set slid {}
proc movable {inst} {
  set master [$inst getMaster]
  if {![info exists ::start_place([$inst getName])]} { return 0 }
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch] || [$master isBlock]} { return 0 }
  if {[regexp {__(s?e?df|s?dlclkp|dlx|clkbuf|clkinv|tap|fill|decap|diode)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# Rows near the new cells, each a sorted list of {x_min x_max instance}
proc load_rows {cells} {
  global block dbu reach rows row_bounds rows_at
  set x_low inf
  set x_high -inf
  set y_low inf
  set y_high -inf
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set margin [expr {round(2 * $reach * $dbu)}]
  set x_low [expr {$x_low - $margin}]
  set x_high [expr {$x_high + $margin}]
  set y_low [expr {$y_low - $margin}]
  set y_high [expr {$y_high + $margin}]
  array unset rows
  array unset row_bounds
  array unset rows_at
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y_low || [$box yMin] > $y_high || [$box xMax] < $x_low || [$box xMin] > $x_high} continue
    set key "[$box yMin] [$box xMin]"
    set row_bounds($key) [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
    set rows($key) {}
    lappend rows_at([$box yMin]) $key
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [lsearch -exact $cells $inst] >= 0} continue
    set box [$inst getBBox]
    if {[$box yMax] < $y_low || [$box yMin] > $y_high || [$box xMax] < $x_low || [$box xMin] > $x_high} continue
    if {![info exists rows_at([$box yMin])]} continue
    # Padded cells keep their free sites beside them. and2_0's site is on
    # the side of its nitride poly cut, the right one where the cell is
    # mirrored (flow/fix.tcl).
    set master [[$inst getMaster] getName]
    set tie [expr {$master eq $::tie_cell}]
    set cut_left [expr {$master in $::left_padded_cells && [$inst getOrient] ni {MY R180}}]
    set cut_right [expr {$master in $::left_padded_cells && [$inst getOrient] in {MY R180}}]
    foreach key $rows_at([$box yMin]) {
      lassign $row_bounds($key) y x0 x1 orient site
      set low [expr {[$box xMin] - ($tie || $cut_left ? $site : 0)}]
      set high [expr {[$box xMax] + ($tie || $cut_right ? $site : 0)}]
      if {[$box xMax] > $x0 && [$box xMin] < $x1} { lappend rows($key) [list $low $high $inst] }
    }
  }
  foreach key [array names rows] { set rows($key) [lsort -integer -index 0 $rows($key)] }
}

# Cells that slide for a gap of WIDTH at gap index GAP of a row, with LEFT
# taken from the left: a list of {index shift}, or "" where a cell cannot go.
proc slides {cells x0 x1 gap left right} {
  global dbu max_displacement start_place
  set found {}
  set limit [expr {$max_displacement * $dbu}]
  set need $left
  for {set index [expr {$gap - 1}]} {$index >= 0 && $need > 0} {incr index -1} {
    lassign [lindex $cells $index] low high inst
    if {![movable $inst]} { return "" }
    set start_x [lindex $start_place([$inst getName]) 0]
    if {abs([lindex [$inst getLocation] 0] - $need - $start_x) > $limit} { return "" }
    lappend found [list $index -$need]
    set before $x0
    foreach entry [lrange $cells 0 [expr {$index - 1}]] { set before [expr {max($before, [lindex $entry 1])}] }
    set need [expr {$need - ($low - $before)}]
  }
  if {$need > 0} { return "" }
  set need $right
  for {set index $gap} {$index < [llength $cells] && $need > 0} {incr index} {
    lassign [lindex $cells $index] low high inst
    if {![movable $inst]} { return "" }
    set start_x [lindex $start_place([$inst getName]) 0]
    if {abs([lindex [$inst getLocation] 0] + $need - $start_x) > $limit} { return "" }
    lappend found [list $index $need]
    set after [expr {$index + 1 < [llength $cells] ? [lindex $cells [expr {$index + 1}] 0] : $x1}]
    set need [expr {$need - ($after - $high)}]
  }
  if {$need > 0} { return "" }
  return $found
}

# Rooms beside clock gates
# The base keeps a stretch beside each clock gate that clocks only registers
# of the ECO logic (flow/eco_room.tcl), and names them in the block property
# eco_gate_room. Only a new register on that gate's output takes such a
# stretch; every other new cell, and every slide, keeps out of it. A new
# register on the gate starts at the middle of its stretch.
set room_property [odb::dbStringProperty_find $block eco_gate_room]
if {$room_property eq "NULL"} { error "$eco: the start database names no rooms beside clock gates (eco_gate_room)" }
set gate_rooms [$room_property getValue]
puts "$eco: [llength $gate_rooms] rooms beside clock gates"
proc room_gate {inst} {
  if {![[$inst getMaster] isSequential]} { return "" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni {CLK GATE_N}} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[[$other getMTerm] getIoType] eq "OUTPUT"} { return [[$other getInst] getName] }
    }
  }
  return ""
}
proc room_conflict {y low high gate} {
  foreach room $::gate_rooms {
    lassign $room owner x0 y0 x1 y1
    if {$owner eq $gate || $y != $y0} continue
    if {$high > $x0 && $low < $x1} { return 1 }
  }
  return 0
}
foreach inst $added {
  set gate [room_gate $inst]
  foreach room $gate_rooms {
    lassign $room owner x0 y0 x1 y1
    if {$owner ne $gate} continue
    lassign [$inst getLocation] edit_x edit_y
    $inst setLocation [expr {($x0 + $x1 - [[$inst getMaster] getWidth]) / 2}] $y0
    set target([$inst getName]) [$inst getLocation]
    lassign [$inst getLocation] room_x room_y
    puts [format "%s: %s starts in the room beside %s, %.2f um from the edit's place" $eco [$inst getName] $owner \
      [expr {hypot($room_x - $edit_x, $room_y - $edit_y) / double($dbu)}]]
  }
}

proc insert_cells {cells} {
  global rows row_bounds dbu reach move_cost most_moved start_place
  load_rows $cells
  # Widest first, so the flops find their gaps before the gates fill them
  set order [lsort -integer -decreasing -index 0 [lmap inst $cells { list [[$inst getMaster] getWidth] $inst }]]
  foreach entry $order {
    set inst [lindex $entry 1]
    set width [lindex $entry 0]
    lassign [$inst getLocation] target_x target_y
    set gate [room_gate $inst]
    set best ""
    set best_cost inf
    set moved_now [dict size $::slid]
    foreach key [array names rows] {
      lassign $row_bounds($key) y x0 x1 orient site
      set row_gap [expr {abs($y - $target_y) / double($dbu)}]
      if {$row_gap > $reach} continue
      set row_cells $rows($key)
      set count [llength $row_cells]
      # A gap starts at the rightmost edge so far, not at the previous cell's.
      # A padded start cell can reach under the cell before it (run 16 was
      # placed without the padding), and a gap taken from the tap cell beside
      # it put ECO 2's eco2_u_next_2 on top of an and2_0.
      set edges {}
      set edge $x0
      foreach entry $row_cells {
        set edge [expr {max($edge, [lindex $entry 1])}]
        lappend edges $edge
      }
      for {set gap 0} {$gap <= $count} {incr gap} {
        set low [expr {$gap > 0 ? [lindex $edges [expr {$gap - 1}]] : $x0}]
        set high [expr {$gap < $count ? [lindex $row_cells $gap 0] : $x1}]
        if {abs(($low + $high) / 2.0 - $target_x) / $dbu > $reach} continue
        set short [expr {$width - ($high - $low)}]
        for {set left 0} {$left <= max($short, 0)} {incr left $site} {
          set right [expr {max($short - $left, 0)}]
          set moves [slides $row_cells $x0 $x1 $gap $left $right]
          if {$moves eq "" && ($left > 0 || $right > 0)} continue
          set x [expr {$short > 0 ? $low - $left : min(max($target_x, $low), $high - $width)}]
          set x [expr {$x0 + (($x - $x0) / $site) * $site}]
          if {$x < $low - $left} { incr x $site }
          if {$x + $width > $high + $right} continue
          if {[room_conflict $y $x [expr {$x + $width}] $gate]} continue
          set fresh 0
          set kept 0
          foreach move $moves {
            lassign [lindex $row_cells [lindex $move 0]] other_low other_high other
            if {[room_conflict $y [expr {$other_low + [lindex $move 1]}] [expr {$other_high + [lindex $move 1]}] ""]} { set kept 1 }
            lassign [$other getLocation] other_x
            if {$other_x == [lindex $start_place([$other getName]) 0]} { incr fresh }
          }
          if {$kept} continue
          if {$moved_now + $fresh > $most_moved} continue
          set cost [expr {hypot($x - $target_x, $y - $target_y) / $dbu + $move_cost * $fresh}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $key $gap $x $moves]
          }
          if {$short <= 0} break
        }
      }
    }
    if {$best eq ""} { error "eco: no row near [$inst getName] has room for it" }
    lassign $best key gap x moves
    lassign $row_bounds($key) y x0 x1 orient
    set row_cells $rows($key)
    foreach move $moves {
      lassign $move index shift
      lassign [lindex $row_cells $index] low high other
      lassign [$other getLocation] other_x other_y
      $other setLocation [expr {$other_x + $shift}] $other_y
      dict set ::slid [$other getName] 1
      lset row_cells $index [list [expr {$low + $shift}] [expr {$high + $shift}] $other]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set rows($key) [lsort -integer -index 0 [linsert $row_cells 0 [list $x [expr {$x + $width}] $inst]]]
  }
}

# Start cells moved or resized
proc start_changes {} {
  set moved {}
  set resized {}
  set largest 0.0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![info exists ::start_place($name)]} continue
    lassign $::start_place($name) x y master
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
    lassign [$inst getLocation] now_x now_y
    set gap [expr {hypot($now_x - $x, $now_y - $y) / double($::dbu)}]
    if {$gap > 0.0} {
      lappend moved $name
      set largest [expr {max($largest, $gap)}]
    }
  }
  return [list $moved $resized $largest]
}

# Legal places
# The legalizer then checks the result with every start cell locked; a new
# cell that it finds illegal is the only one that can move.
proc lock_start_cells {} {
  foreach inst [$::block getInsts] {
    if {[info exists ::start_place([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc free_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[info exists ::start_place($name)] && [$inst getPlacementStatus] eq "LOCKED" && [lindex $::start_place($name) 3] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
# The legalizer does not know the rooms, so each is checked after it.
proc check_rooms {} {
  foreach room $::gate_rooms {
    lassign $room owner x0 y0 x1 y1
    foreach inst [$::block getInsts] {
      set box [$inst getBBox]
      if {[$box yMin] != $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
      if {[room_gate $inst] ne $owner} { error "$::eco: [$inst getName] stands in the room beside $owner" }
    }
  }
}
proc legalize {cells} {
  insert_cells $cells
  lock_start_cells
  detailed_placement -max_displacement [expr {int($::max_displacement)}]
  free_start_cells
  check_placement
  check_rooms
}
legalize $added

# Timing through the edit
# Paths through the outputs of the new cells, on placement estimates, decide
# whether the new cells need repair. Start cells and nets are held for it.
proc eco_nets {} {
  set nets {}
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} { lappend nets [sta::db_net_to_sta $net] }
    }
  }
  return $nets
}
estimate_parasitics -placement
set setup_placed [worst max [eco_nets]]
set hold_placed [worst min [eco_nets]]
# Repair of the new cells alone: start cells and nets are held, and the
# cells that repair adds or resizes take gaps in the rows as above. Sizing
# comes first, since it adds nothing. Buffers follow only while the count of
# new cells, with a few kept for diodes, stays under the limit, and any that
# go over it are taken back.
set diode_reserve 10
set repaired 0
set taken_back 0
set repair_note ok
# A repair buffer, or a pair of inverters, goes and its readers return to
# the net before it. Returns the cells taken out, or nothing where INST is
# neither.
proc take_back {inst} {
  set master [[$inst getMaster] getName]
  set input [[$inst findITerm A] getNet]
  set output [$inst findITerm [expr {[regexp {__(clk)?inv_} $master] ? "Y" : "X"}]]
  if {$output eq "NULL" || $input eq "NULL"} { return {} }
  set output [$output getNet]
  set cells [list $inst]
  if {[regexp {__(clk)?inv_} $master]} {
    set readers {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend readers $iterm }
    }
    if {[llength $readers] != 1 || [llength [$output getBTerms]]} { return {} }
    set second [[lindex $readers 0] getInst]
    if {![regexp {__(clk)?inv_} [[$second getMaster] getName]] || [info exists ::start_place([$second getName])]} { return {} }
    lappend cells $second
    set output [[$second findITerm Y] getNet]
  } elseif {![regexp {__(clk)?buf_} $master]} {
    return {}
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  set names {}
  set nets {}
  foreach cell $cells {
    lappend nets [[$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
    lappend names [$cell getName]
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
  return $names
}

# Repair of the new cells and nets only
# Start cells and nets are held. Slew and load come first, since a new
# register can drive start gates far apart (ECO 2's DROP_CRC copy drove
# 264 fF against 115 with no repair, run record 21).
set own_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set own_nets [[$iterm getNet] getName] 1 }
  }
}
# Start drivers of the edit's nets take the strongest size of the same
# width, which needs no room: an at-D gate of ECO 1 stood 32 um from an
# o21ai_0 that then drove its wire at 0.86 ns of slew at sign-off against
# 0.75 (run record 25).
foreach name [dict keys $own_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![info exists start_place([$inst getName])] || ![movable $inst]} continue
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} [$master getName] -> family strength]} continue
  set best $master
  foreach size {1 2 4 8 12 16} {
    if {$size <= $strength} continue
    set other [$db findMaster ${family}_$size]
    if {$other ne "NULL" && [$other getWidth] == [$master getWidth]} { set best $other }
  }
  if {$best ne $master} {
    $inst swapMaster $best
    puts "$eco: [$inst getName] from [$master getName] to [$best getName] in its place"
  }
}
# Start cells are also locked for the slew and load repair and the setup
# sizing, because their own legalization slides cells that are only held
# (run record 21, run 3: three register file cells ended 12.42 um from their
# start, 9.66 um from the row search and the rest from repair_design; on run
# 25's base the sizing took a scheduler cell from 9.2 to 11.96 um). The
# buffering repair keeps them unlocked, since ECO 1's setup repair, with them
# locked, was taken back and left the block at -1.223 ns against -0.798.
foreach inst [$block getInsts] {
  if {[info exists start_place([$inst getName])]} { $inst setDoNotTouch 1 }
}
lock_start_cells
foreach net [$block getNets] {
  if {![dict exists $own_nets [$net getName]]} { $net setDoNotTouch 1 }
}
set masters {}
foreach inst $added { dict set masters [$inst getName] [[$inst getMaster] getName] }
if {[catch { repair_design -slew_margin 10 -cap_margin 10 } message]} {
  set repair_note "limit repair stopped: $message"
}
# The new cells' own outputs get a wider slew margin, since they stand in
# whatever gaps the rows have and their routed wires come out longer than
# the estimates: with 10% alone, ECO 1's count gates read 1.03 ns at
# sign-off against the limit of 0.75 ns (run record 25). Start cells' nets
# keep the narrower margin, because buffers on them slowed the grant loop's
# paths by up to 0.5 ns in a trial with 30% on every net of the edit.
foreach net [$block getNets] {
  if {![dict exists $own_nets [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [info exists start_place([[$driver getInst] getName])]} { $net setDoNotTouch 1 }
}
if {[catch { repair_design -slew_margin 30 -cap_margin 10 } message]} {
  set repair_note "limit repair stopped: $message"
}
if {$setup_placed < 0.0 && [catch {
  repair_timing -setup -sequence size -skip_last_gasp
} message]} { set repair_note "setup sizing stopped: $message" }
free_start_cells
set room [expr {$most_added - $diode_reserve - [llength $added]}]
if {[worst max [eco_nets]] < 0.0 && $room > 0 && [catch {
  repair_timing -setup -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
} message]} { set repair_note "setup repair stopped: $message" }
if {[worst min [eco_nets]] < 0.0 && [catch {
  repair_timing -hold -skip_cell_moves -skip_placing_again -hold_margin 0.02
} message]} { set repair_note "hold repair stopped: $message" }
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
  if {[info exists start_place([$inst getName])]} { $inst setDoNotTouch 0 }
}

# Buffers and inverter pairs over the limit go, last added first
set extra {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_place($name)] && ![dict exists $masters $name]} { lappend extra $inst }
}
set extra [lmap inst [lsort -command {apply {{a b} {expr {[$a getId] - [$b getId]}}}} $extra] { $inst getName }]
set count [llength $extra]
for {set index [expr {$count - 1}]} {$index >= 0 && [llength $added] + $count > $most_added - $diode_reserve} {incr index -1} {
  set inst [$block findInst [lindex $extra $index]]
  if {$inst eq "NULL"} continue
  set gone [take_back $inst]
  incr count -[llength $gone]
  incr taken_back [llength $gone]
}
if {[llength $added] + $count > $most_added - $diode_reserve} {
  error "$eco: repair added $count cells, and no more can be taken back within the limit of $most_added"
}
if {$taken_back} { set repair_note "$taken_back repair buffers taken back to keep within $most_added cells" }

set shifted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_place($name)]} continue
  if {![dict exists $masters $name]} {
    incr repaired
    lappend added $inst
  } elseif {[dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend shifted $inst
  foreach {pin net} [pin_nets $inst] {
    if {$net ne ""} { dict set changed $net 1 }
  }
}
if {[llength $shifted]} { legalize $shifted }

# Nets whose pins changed; the nets of start cells that only slid are
# rerouted too, but take no diodes.
set edited $changed
lassign [start_changes] moved resized largest
foreach name [concat $moved $resized] {
  foreach {pin net} [pin_nets [$block findInst $name]] {
    if {$net ne ""} { dict set changed $net 1 }
  }
}
set new_largest 0.0
set places [open $out_dir/new_places.txt w]
foreach inst $added {
  if {![info exists target([$inst getName])]} continue
  lassign $target([$inst getName]) x y
  lassign [$inst getLocation] now_x now_y
  set distance [expr {hypot($now_x - $x, $now_y - $y) / double($dbu)}]
  set new_largest [expr {max($new_largest, $distance)}]
  puts $places [format "%-40s %8.2f %8.2f  %8.2f %8.2f  %7.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$now_x / double($dbu)}] [expr {$now_y / double($dbu)}] $distance]
}
close $places

# Routes of the changed nets
# Their wires go, and the router draws them again from the guides of the
# incremental global route.
proc drop_wires {} {
  set count 0
  foreach name [dict keys $::changed] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set rerouted [drop_wires]
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $out_dir/drc.rpt -verbose 1

# Antennas of the edited nets
# Diodes only, and only on nets whose pins the edit or repair changed: every
# other net is held, so the start's own antenna misses are left as they were.
# A round whose diodes would take the count past the limit is taken back.
proc count_antennas {nets} {
  set count 0
  foreach name [dict keys $nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { incr count [check_antennas -net $name] }
  }
  return $count
}
set antennas_routed [count_antennas $edited]
set antennas_rerouted [count_antennas $changed]
set antennas $antennas_routed
set diodes 0
set antenna_rounds 0
set antenna_note ok
while {$antennas > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  foreach net [$block getNets] {
    if {![dict exists $edited [$net getName]]} { $net setDoNotTouch 1 }
  }
  lock_start_cells
  repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 30
  foreach net [$block getNets] { $net setDoNotTouch 0 }
  free_start_cells
  set new_diodes {}
  foreach inst [$block getInsts] {
    if {![info exists start_place([$inst getName])] && [lsearch -exact $added $inst] < 0} { lappend new_diodes $inst }
  }
  foreach inst $new_diodes {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $edited [$net getName]]} {
        error "$eco: a diode went on [$net getName], which the edit did not change"
      }
    }
  }
  if {[llength $added] + [llength $new_diodes] > $most_added} {
    foreach inst $new_diodes { odb::dbInst_destroy $inst }
    set antenna_note "[llength $new_diodes] diodes of round $antenna_rounds taken back to keep within $most_added cells"
    break
  }
  foreach inst $new_diodes { lappend added $inst }
  incr diodes [llength $new_diodes]
  if {[llength $new_diodes]} { legalize $new_diodes }
  drop_wires
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $out_dir/drc.rpt -verbose 1
  set antennas [count_antennas $edited]
}
set antennas_after [count_antennas $changed]
lassign [start_changes] moved resized largest

# Router markers
set markers 0
set report [open $out_dir/drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $report

# Fill and supplies
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
filler_placement $fill_cells
global_connect
check_placement

# Figures after the edit
extract
set setup_eco [worst max]
set hold_eco [worst min]
set setup_through [worst max [eco_nets]]
set hold_through [worst min [eco_nets]]
set antennas_all [check_antennas -report_file $out_dir/antenna.rpt]
report_checks -path_delay max -scene func_slow -group_path_count 5 -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -scene func_fast -group_path_count 5 -digits 3 > $out_dir/hold.rpt
report_checks -path_delay max -through [eco_nets] -scene func_slow -group_path_count 5 -digits 3 > $out_dir/setup_eco.rpt
report_checks -path_delay min -through [eco_nets] -scene func_fast -group_path_count 5 -digits 3 > $out_dir/hold_eco.rpt

# Report
proc plain {name} { string map {\\ ""} $name }
set out [open $out_dir/eco.txt w]
puts $out "$eco cells_added [llength $added] cells_removed $removed cells_resized [llength $resized] cells_moved [llength $moved] repair_cells $repaired diodes $diodes"
puts $out "$eco repair $repair_note, antennas $antenna_note, limit $most_added cells"
puts $out [format "%s largest_displacement_um %.2f new_cell_largest_displacement_um %.2f" $eco $largest $new_largest]
puts $out [format "%s setup_ns start %.3f eco %.3f through_edit %.3f (placed estimate %.3f)" $eco $setup_start $setup_eco $setup_through $setup_placed]
puts $out [format "%s hold_ns start %.3f eco %.3f through_edit %.3f (placed estimate %.3f)" $eco $hold_start $hold_eco $hold_through $hold_placed]
puts $out "$eco nets_rerouted $rerouted router_markers $markers edit_antenna_violations $antennas_routed after_repair $antennas antenna_rounds $antenna_rounds block_antenna_violations $antennas_all"
puts $out "$eco rerouted_net_antenna_violations routed $antennas_rerouted final $antennas_after"
foreach inst $added {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  set scan [$inst findITerm SCD]
  puts $out "$eco new flop [plain [$inst getName]] clock [plain [[$clock getNet] getName]] scan_in [expr {$scan eq "NULL" ? "none" : [plain [[$scan getNet] getName]]}]"
}
close $out
set out [open $out_dir/added.txt w]
foreach inst $added { puts $out [plain [$inst getName]] }
close $out
set out [open $out_dir/moved.txt w]
foreach name $moved { puts $out [plain $name] }
close $out

# Views
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
use_lef_resistance
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog -remove_cells $physical $out_dir/$design_top.v
