# Packetizer functional ECO on a routed database
source flow/settings.tcl
set out_dir $::env(STAGE_DIR)
set eco $::env(ECO_NAME)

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
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $left_padded_cells -left 1

# Start state
# Places, masters and flags of the start's cells, fill aside, for the
# displacement report and to put the flags back after the repair.
remove_fillers
foreach inst [$block getInsts] {
  set start([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}

# Patch from the two netlists
set lefs [list $tech_lef $cell_lef $sram_lef]
set edits $out_dir/edits.tcl
exec $::env(PYTHON) flow/eco_diff.py edits {*}[concat {*}[lmap lef $lefs {list --lef $lef}]] \
  --start $::env(ECO_START_NETLIST) --new $::env(ECO_NETLIST) --layout [file rootname $::env(ECO_START)].v \
  --points $out_dir/points/points.txt --witnesses $out_dir/points/witnesses.json --liberty $slow_lib \
  --hold scan_en --inserted scan_out* --prefix $eco --edits $edits > $out_dir/diff.txt

global_route -start_incremental -allow_congestion

# Edit commands
set added {}
set registers {}
set released {}
set touched {}
set constants 0
set open_pins 0
set database_pins {}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc net_of {ref} {
  global block eco constants
  lassign $ref kind name pin
  switch $kind {
    new { set net [$block findNet $name] }
    db {
      set iterm [[$block findInst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${eco}_open[incr ::open_pins]]
        $iterm connect $net
      }
    }
    port { set net [[$block findBTerm $name] getNet] }
    constant {
      # Ties are not shared, so each stays beside its reader.
      set tie [odb::dbInst_create $block [$::db findMaster $::tie_cell] ${eco}_tie$constants]
      set net [odb::dbNet_create $block ${eco}_tie${constants}_net]
      [$tie findITerm [expr {$name ? "HI" : "LO"}]] connect $net
      lappend ::added $tie
      incr constants
    }
  }
  if {$net eq "NULL"} { error "eco: $ref names no net" }
  return $net
}

proc hook {inst connections} {
  foreach {pin ref} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set net [net_of $ref]
    $iterm connect $net
    touch $net
    if {[lindex $ref 0] in {db port}} { lappend ::database_pins $iterm }
  }
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  hook $inst $connections
  lappend ::added $inst
}

proc eco_register {name master connections source siblings} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  hook $inst $connections
  lappend ::added $inst
  lappend ::registers [list $inst [lmap sibling $siblings { $::block findInst $sibling }]]
}

proc eco_endpoint {name pin ref} {
  set iterm [[$::block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend ::released $old
  touch $old
  set net [net_of $ref]
  $iterm connect $net
  touch $net
}

# The start's readers of a net move to the net's new value; the new cells
# that read the old value keep it.
proc eco_rewire {from ref} {
  set old [net_of $from]
  set net [net_of $ref]
  set readers {}
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $::added [$iterm getInst]] < 0} { lappend readers $iterm }
  }
  foreach iterm $readers {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$old getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  lappend ::released $old
  touch $old
  touch $net
}

# An output port keeps its port buffer, whose input takes the new value.
proc eco_output {port ref} {
  set net [[$::block findBTerm $port] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *buf* [[[$driver getInst] getMaster] getName]]} {
    error "eco: output $port has no port buffer"
  }
  eco_endpoint [[$driver getInst] getName] A $ref
}

# Scan successor: the chain pin that the flop's output reaches through buffers
proc scan_next {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set reader [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$reader getName]])} { return $iterm }
      if {[regexp {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} [[$reader getMaster] getName]]} {
        foreach output [$reader getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  error "eco: no scan successor for [$inst getName]"
}

proc reconnect {pin net} {
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  touch $old
  touch $net
  return $old
}

proc eco_remove {name} {
  set inst [$::block findInst $name]
  set next [scan_next $inst]
  reconnect $next [[$inst findITerm SCD] getNet]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    $iterm disconnect
    lappend ::released $net
    touch $net
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr ::removed_registers
}
set removed_registers 0

source $edits
set added_names [lmap inst $added {$inst getName}]

# First places
# Each new cell goes to the middle of the cells it talks to: the driver of each
# net that it reads, and the readers of each net that it drives. Cells that
# only meet other new cells follow them over a few rounds.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} { lappend found [$other getInst] }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} { lappend found [$driver getInst] }
    }
  }
  return $found
}
proc place_new_cells {} {
  foreach inst $::added { set placed([$inst getName]) [info exists ::anchored([$inst getName])] }
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $::added {
      if {[info exists ::anchored([$inst getName])]} continue
      set xs {}
      set ys {}
      foreach neighbour [neighbours $inst] {
        if {[info exists placed([$neighbour getName])] && !$placed([$neighbour getName])} continue
        lassign [center $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs]} {
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set placed([$inst getName]) 1
      }
    }
  }
  foreach inst $::added {
    if {!$placed([$inst getName])} { error "eco: [$inst getName] meets no placed cell" }
  }
}

# Nearest copy of a buffered net
# A net that repair split into a buffer tree is the same signal on every
# branch, and a new reader takes the branch whose driver is nearest.
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf|bufbuf)_} [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue] && [llength $found] < 2000} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__(buf|clkbuf|bufbuf)_} [[$inst getMaster] getName]] || [$inst getName] in $::added_names} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found $output
        lappend queue $output
      }
    }
  }
  return $found
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc take_near_branches {} {
  set moves 0
  foreach iterm $::database_pins {
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    set root [tree_root $net]
    set best $net
    set here [center [$iterm getInst]]
    set best_distance inf
    foreach candidate [tree_nets $root] {
      set driver [$candidate getFirstOutput]
      if {$driver eq "NULL"} continue
      set gap [distance $here [center [$driver getInst]]]
      if {$gap < $best_distance} {
        set best $candidate
        set best_distance $gap
      }
    }
    if {$best ne $net} {
      reconnect $iterm $best
      incr moves
    }
  }
  return $moves
}

# A place over an SRAM moves to the nearest point beside it, outside its halo,
# since the legalizer would otherwise search far along the macro's edge.
proc clear_of_macros {inst} {
  set reach [expr {round($::halo * $::dbu)}]
  set master [$inst getMaster]
  foreach macro $::macros {
    set box [$macro getBBox]
    lassign [$inst getLocation] x y
    set x_low [expr {[$box xMin] - $reach - [$master getWidth]}]
    set x_high [expr {[$box xMax] + $reach}]
    set y_low [expr {[$box yMin] - $reach - [$master getHeight]}]
    set y_high [expr {[$box yMax] + $reach}]
    if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} continue
    set moves [list [list [expr {$x - $x_low}] $x_low $y] [list [expr {$x_high - $x}] $x_high $y] \
      [list [expr {$y - $y_low}] $x $y_low] [list [expr {$y_high - $y}] $x $y_high]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] gap x y
    $inst setLocation $x $y
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# New flops sit beside their sibling, a register on the same clock source
# (behind the same gate) nearest to where their logic pulls them, so that the
# sibling's clock leaf reaches them with a short wire.
place_new_cells
foreach entry $registers {
  lassign $entry inst siblings
  set here [center $inst]
  set sibling ""
  set best_distance inf
  foreach candidate $siblings {
    if {$candidate eq "NULL" || [$candidate findITerm SCD] eq "NULL"} continue
    set gap [distance $here [center $candidate]]
    if {$gap < $best_distance} {
      set sibling $candidate
      set best_distance $gap
    }
  }
  if {$sibling eq ""} { error "eco: no scan flop shares the clock of [$inst getName]" }
  set sibling_of([$inst getName]) $sibling
  $inst setLocation {*}[$sibling getLocation]
  set anchored([$inst getName]) 1
}
place_new_cells
set branch_moves [take_near_branches]
place_new_cells
incr branch_moves [take_near_branches]
foreach inst $added {
  clear_of_macros $inst
  set target([$inst getName]) [$inst getLocation]
}

# Clock and scan of new flops
# Each takes its sibling's clock leaf and scan enable, and follows it in its
# scan chain.
set scan_lines {}
foreach entry $registers {
  set inst [lindex $entry 0]
  set sibling $sibling_of([$inst getName])
  set best_distance [distance [center $inst] [center $sibling]]
  set clock [[$sibling findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  touch $clock
  set enable [[$sibling findITerm SCE] getNet]
  [$inst findITerm SCE] connect $enable
  touch $enable
  set next [scan_next $sibling]
  set data [reconnect $next [[$inst findITerm Q] getNet]]
  [$inst findITerm SCD] connect $data
  lappend scan_lines "[$inst getName] clock [$clock getName] after [$sibling getName] ([format %.1f [expr {$best_distance / double($dbu)}]] um)"
}

# Dead logic
# Cells whose outputs nobody reads any more go, and so do the cells that fed
# only them. Registers, clock cells and dont_touch cells stay.
proc readers {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
set removed_cells {}
set pending [lmap net $released {$net getName}]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [readers $net] > 0 || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [regexp {__(s?e?df|s?dlclkp|dlx|clkbuf|clkinv)} [$master getName]]} continue
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal] && $other ne $net && [readers $other] > 0} { set used 1 }
      if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
    }
    if {$used} continue
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    lappend pending {*}$inputs
    foreach name $inputs { dict set touched $name 1 }
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# Legal places, with every start cell held
proc hold_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[info exists ::start($name)] && [$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getName] eq [lindex $::start($name) 2]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc free_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[info exists ::start($name)] && [$inst getPlacementStatus] eq "LOCKED" && [lindex $::start($name) 3] ne "LOCKED"} {
      $inst setPlacementStatus [lindex $::start($name) 3]
    }
  }
}
set max_displacement 10
hold_start_cells
detailed_placement -max_displacement $max_displacement
free_start_cells
check_placement

# Room near the targets
# A new cell that found no place within the limit goes back to its target,
# and the logic cells around it may then give way by up to the limit. Flops
# and clock cells stay, since the clock tree is frozen.
proc far_cells {} {
  set far {}
  foreach inst $::added {
    if {![info exists ::target([$inst getName])]} continue
    lassign $::target([$inst getName]) x y
    lassign [$inst getLocation] now_x now_y
    if {hypot($now_x - $x, $now_y - $y) > $::max_displacement * $::dbu} { lappend far $inst }
  }
  return $far
}
proc movable {inst} {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch] || [$master isBlock]} { return 0 }
  if {[regexp {__(s?e?df|s?dlclkp|dlx|clkbuf|clkinv|tap|fill|decap|diode)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}
# A round that moves any start cell past the limit, or more start cells than
# an ECO may move, is taken back whole.
proc start_moves {} {
  set count 0
  set largest 0.0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![info exists ::start($name)]} continue
    lassign $::start($name) x y
    lassign [$inst getLocation] now_x now_y
    set gap [expr {hypot($now_x - $x, $now_y - $y) / double($::dbu)}]
    if {$gap > 0.0} {
      incr count
      set largest [expr {max($largest, $gap)}]
    }
  }
  return [list $count $largest]
}
set most_moved 200
set room_rounds 0
foreach window {8 16 24} {
  set far [far_cells]
  if {![llength $far]} break
  incr room_rounds
  set saved {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend saved [list $inst {*}[$inst getLocation]] }
  }
  hold_start_cells
  set reach [expr {$window * $dbu}]
  foreach inst $far {
    lassign $target([$inst getName]) x y
    $inst setLocation $x $y
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] ne "LOCKED" || ![info exists start([$other getName])]} continue
      set box [$other getBBox]
      if {[$box xMax] < [expr {$x - $reach}] || [$box xMin] > [expr {$x + $reach}] \
          || [$box yMax] < [expr {$y - $reach}] || [$box yMin] > [expr {$y + $reach}]} continue
      $other setPlacementStatus PLACED
      if {![movable $other]} { $other setPlacementStatus LOCKED }
    }
  }
  detailed_placement -max_displacement $max_displacement
  free_start_cells
  lassign [start_moves] count largest_move
  if {$count > $most_moved || $largest_move > $max_displacement} {
    puts [format "eco: room round %d moved %d start cells, up to %.2f um, so it is taken back" $room_rounds $count $largest_move]
    foreach entry $saved {
      lassign $entry inst x y
      $inst setLocation $x $y
    }
    break
  }
  check_placement
}

# Timing through the patch
# Repair may size and buffer only the new cells and their nets, so every
# start cell and net is held for it.
estimate_parasitics -placement
set eco_net_names {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend eco_net_names [[$iterm getNet] getName] }
  }
}
set eco_nets [get_nets $eco_net_names]
proc eco_slack {side} {
  global scenes eco_nets
  set worst inf
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $side -through $eco_nets -scene $scene -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set setup_before [eco_slack max]
set hold_before [eco_slack min]
set repaired 0
if {$setup_before < 0.0 || $hold_before < 0.0} {
  set new_nets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set new_nets [[$iterm getNet] getName] 1 }
    }
  }
  foreach inst [$block getInsts] {
    if {[info exists start([$inst getName])]} { $inst setDoNotTouch 1 }
  }
  foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]]} { $net setDoNotTouch 1 }
  }
  set cells_before [llength [$block getInsts]]
  if {$setup_before < 0.0} { repair_timing -setup -skip_cell_moves -skip_placing_again -skip_last_gasp }
  if {[eco_slack min] < 0.0} { repair_timing -hold -skip_cell_moves -skip_placing_again -hold_margin 0.02 }
  foreach net [$block getNets] { $net setDoNotTouch 0 }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    $inst setDoNotTouch [expr {[info exists start($name)] ? [lindex $start($name) 4] : 0}]
    if {![info exists start($name)] && $name ni $added_names} { lappend added $inst }
  }
  set repaired [expr {[llength [$block getInsts]] - $cells_before}]
  set added_names [lmap inst $added {$inst getName}]
  foreach inst $added {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
  hold_start_cells
  detailed_placement -max_displacement $max_displacement
  free_start_cells
  check_placement
}
set setup_after [eco_slack max]
set hold_after [eco_slack min]

# Displacement of the start cells
set moved {}
set largest 0.0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)]} continue
  lassign $start($name) x y master
  if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  lassign [$inst getLocation] now_x now_y
  set gap [expr {hypot($now_x - $x, $now_y - $y) / double($dbu)}]
  if {$gap > 0.0} {
    lappend moved $name
    set largest [expr {max($largest, $gap)}]
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}
foreach name $resized {
  foreach iterm [[$block findInst $name] getITerms] { touch [$iterm getNet] }
}
set new_largest 0.0
foreach inst $added {
  if {![info exists target([$inst getName])]} continue
  lassign $target([$inst getName]) x y
  lassign [$inst getLocation] now_x now_y
  set new_largest [expr {max($new_largest, hypot($now_x - $x, $now_y - $y) / double($dbu))}]
}

# Routes of the changed nets
# Wires of every net whose pins changed or moved go, and the router draws
# them again from the guides of the incremental global route.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $out_dir/drc.rpt -verbose 1

# Antennas of the changed nets
# Start nets are held, so that the repair adds diodes only where the patch
# made a violation.
proc eco_antennas {} {
  set count 0
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { incr count [check_antennas -net $name] }
  }
  return $count
}
set antennas [eco_antennas]
set diodes 0
set antenna_rounds 0
while {$antennas > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} { $net setDoNotTouch 1 }
  }
  set cells_before [llength [$block getInsts]]
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  foreach net [$block getNets] { $net setDoNotTouch 0 }
  foreach inst [$block getInsts] {
    if {![info exists start([$inst getName])] && [$inst getName] ni $added_names} {
      lappend added $inst
      lappend added_names [$inst getName]
      incr diodes
      foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
  }
  hold_start_cells
  detailed_placement -max_displacement $max_displacement
  free_start_cells
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $out_dir/drc.rpt -verbose 1
  set antennas [eco_antennas]
}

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

# Report
set added_count [llength $added]
set out [open $out_dir/eco.txt w]
puts $out "$eco cells_added $added_count cells_removed [expr {[llength $removed_cells] + $removed_registers}] cells_resized [llength $resized] cells_moved [llength $moved]"
puts $out [format "%s largest_displacement_um %.2f new_cell_largest_displacement_um %.2f branch_moves %d repair_cells %d diodes %d" \
  $eco $largest $new_largest $branch_moves $repaired $diodes]
puts $out [format "%s eco_setup_slack_ns %.3f (before repair %.3f) eco_hold_slack_ns %.3f (before repair %.3f), placement estimates" \
  $eco $setup_after $setup_before $hold_after $hold_before]
puts $out "$eco nets_rerouted $rerouted router_markers $markers eco_antenna_violations $antennas antenna_rounds $antenna_rounds"
foreach line $scan_lines { puts $out "$eco new flop $line" }
close $out
set out [open $out_dir/added.txt w]
foreach inst $added { puts $out [string map {\\ ""} [$inst getName]] }
close $out
set out [open $out_dir/moved.txt w]
foreach name $moved { puts $out [string map {\\ ""} $name] }
close $out

# Views
# The estimates' set_layer_rc wrote its own values over the layers'
# resistance, so the technology LEF's values go back before the database is
# written.
set file [open $tech_lef]
set layer ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
  if {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $file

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
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog -remove_cells $physical $out_dir/$design_top.v
