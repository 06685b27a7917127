# Packetizer clock trees, timing repair in both modes at both corners, detailed placement
source flow/settings.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Modes and corners
# Both modes of sign-off at its slow and fast corners, so that the shift
# paths of the chains get their hold repair too.
set shift_sdc constraints/packetizer_shift.sdc
set_mode func
set_mode shift
set scenes {func_slow func_fast shift_slow shift_fast}
foreach scene $scenes {
  lassign [split $scene _] mode corner
  define_scene $scene -mode $mode -liberty [list [expr {$corner eq "slow" ? $slow_lib : $fast_lib}] $sram_lib]
}
proc constrain {} {
  global func_sdc shift_sdc
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
}
constrain
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# Port buffers and limits on the stitched nets
# Sign-off wants a buffer between each switching port and the logic. The
# stitch puts the scan_en tree and the chain nets in after placement.
source flow/padding.tcl
source flow/eco_room.tcl
pad_eco_room $eco_room_padding
buffer_ports

# Input buffers at their pins
# An input port's net has no diffusion of its own, so the wire between the
# pin and its buffer counts fully against the antenna rule. Each input
# buffer goes next to its pin, and the net is kept out of later repair,
# which would otherwise buffer it again wherever timing prefers.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match *buf* [[$buffer getMaster] getName]]} continue
  set pin [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# SRAM clock pins
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. Their pins go back on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# Clock trees
# The skew bound keeps the registers on port paths near the mean arrival,
# which the port budgets count from. Sign-off holds clock pins to 150 ps at
# the typical corner; the tree is built at the slow one, where 200 ps comes
# to about 130 ps typical and leaves room for the routes. The tree's nets
# get no wider spacing: the last tracks of global-route overflow in run 19C
# sat on east-column edges crossed by such clock nets, and sign-off asks
# nothing of their spacing.
set clock_skew_limit [expr {0.02 * $clock_period}]
clock_tree_synthesis -max_skew $clock_skew_limit -max_sink_slew 0.2 -apply_ndr none

# SRAM clock pins on the register tree
# Each pin gets a clock buffer of its own beside the macro edge, fed from the
# tree net of the nearest rising-edge register or clock gate whose clock comes
# from the pin's old net through buffers or an even number of inverters. Most
# registers beside the macros sit behind clock gates, whose own clock pins are
# therefore the near ones. Hung on the nearest free register instead, a buffer
# lay 590 um from its leaf, whose registers then saw 300 ps of clock slew at
# the typical corner.
proc clock_source {net} {
  global clock_sources
  set name [$net getName]
  if {[info exists clock_sources($name)]} { return $clock_sources($name) }
  set source [list $name 0]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    set inverter [expr {[llength $cell] && [get_property [lindex $cell 0] is_inverter]}]
    set buffer [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
    if {$inverter || $buffer} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lassign [clock_source [$input getNet]] root inversions
          set source [list $root [expr {$inversions + $inverter}]]
        }
      }
    }
  }
  set clock_sources($name) $source
  return $source
}

set clock_pins {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  lappend clock_pins [sta::sta_to_db_pin $pin]
}
set clock_gates [regsub {_[0-9]+$} $clock_gate_cell {_*}]
foreach inst [$block getInsts] {
  if {[string match $clock_gates [[$inst getMaster] getName]]} { lappend clock_pins [$inst findITerm CLK] }
}
set leaves {}
foreach iterm $clock_pins {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set net [$iterm getNet]
  lassign [clock_source $net] root inversions
  if {$inversions % 2} continue
  lassign [$iterm getAvgXY] found x y
  lappend leaves [list $root $net $x $y]
}
set sram_clock_lines {}
foreach pair $sram_clock_pins {
  lassign $pair iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_root net leaf_x leaf_y
    if {$leaf_root ne $root} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  set macro [[$iterm getInst] getBBox]
  set offset [expr {round(($halo + 2.0) * [$block getDbUnitsPerMicron])}]
  set edges [list [list west [expr {$x - [$macro xMin]}]] [list east [expr {[$macro xMax] - $x}]] \
    [list south [expr {$y - [$macro yMin]}]] [list north [expr {[$macro yMax] - $y}]]]
  switch [lindex [lsort -integer -index 1 $edges] 0 0] {
    west { set x [expr {[$macro xMin] - $offset}] }
    east { set x [expr {[$macro xMax] + $offset}] }
    south { set y [expr {[$macro yMin] - $offset}] }
    north { set y [expr {[$macro yMax] + $offset}] }
  }
  set index [llength $sram_clock_lines]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [$best getName] \
    -load_pins [sta::db_to_sta_pin $iterm] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  lappend sram_clock_lines [format "%s/%s %s %.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Port budgets from the mean arrival
set ::clock_tree_built 1
constrain
estimate_parasitics -placement

# cfg_clk balanced to core_clk
# The two clocks come in phase, cfg_clk at half the rate, and paths cross
# between them both ways. The tree builder sizes each tree alone, so the
# small cfg_clk tree reached its registers about 2 ns before the core_clk
# tree, which took that much from the register file's read of core-side
# counters (-1.0 ns at global route, run record 15). Clock buffers at the
# cfg_clk root delay it until the mean arrivals at the slow corner agree
# within a buffer's delay.
proc mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} { error "no register of $clock has a clock arrival" }
  return [expr {$sum / $count}]
}
set_mode func
set root_net [get_nets -of_objects [get_ports cfg_clk]]
set root_loads [get_pins -of_objects $root_net -filter "direction == input"]
set added 0
while {1} {
  set difference [expr {[mean_latency core_clk] - [mean_latency cfg_clk]}]
  if {$difference < $clock_balance_step || $added >= 16} break
  set load_inst [sta::sta_to_db_inst [lindex [get_cells -of_objects [lindex $root_loads 0]] 0]]
  lassign [$load_inst getLocation] x y
  insert_buffer -buffer_cell $clock_balance_cell -net [get_full_name $root_net] -load_pins $root_loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name cfg_clk_delay_$added -net_name cfg_clk_delay_$added
  set root_loads [get_pins -of_objects $root_net -filter "direction == input"]
  incr added
  estimate_parasitics -placement
}
puts [format "cts: %d buffers at the cfg_clk root, mean arrivals %.3f ns apart" $added $difference]

# Slow clock edges
# A leaf that also feeds a far SRAM clock buffer, or that the tree left small
# where rows lacked room, reached 0.40 ns at the slow corner (run 19A), and
# run 16 signed off three pins at 171 ps against 150 at the typical corner.
# Each such leaf driver goes to the strongest cell of its kind.
proc slow_clock_drivers {aim} {
  set drivers {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if {[get_property $pin slew_max] <= $aim} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver]} { dict set drivers [get_full_name [get_cells -of_objects $driver]] 1 }
  }
  return [dict keys $drivers]
}
set upsized 0
foreach name [slow_clock_drivers $clock_slew_aim] {
  set cell [get_cells $name]
  set strongest [regsub {_[0-9]+$} [get_property $cell ref_name] {_16}]
  if {$strongest ne [get_property $cell ref_name] && [llength [get_lib_cells -quiet */$strongest]]} {
    replace_cell $cell [lindex [get_lib_cells */$strongest] 0]
    incr upsized
  }
}
estimate_parasitics -placement
puts [format "cts: %d clock drivers upsized, %d still drive pins over %.2f ns" $upsized \
  [llength [slow_clock_drivers $clock_slew_aim]] $clock_slew_aim]
detailed_placement

# Useful skew at the ready registers
# Each stream's head_ready and next_ready end the longest logic of the block,
# about 40 cells from the head and next pointers, and the tree clocked them
# 0.38 ns before those pointers in trial 22M, whose sign-off missed setup
# there by 0.209 ns. The paths that the ready registers start had over 1 ns
# to spare, so a delay buffer on each of their clock pins takes their clock
# about 0.3 ns later.
set skewed 0
foreach cell [get_cells -quiet {*u_stream_buffer.head_ready* *u_stream_buffer.next_ready*}] {
  set pin [get_pins -of_objects $cell -filter "is_clock"]
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  insert_buffer -buffer_cell $useful_skew_cell -load_pins [list [get_full_name $pin]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ready_clock_delay -net_name ready_clock_delay
  incr skewed
}
if {$skewed != 6} { error "cts: $skewed ready registers for the useful skew, not 6" }
estimate_parasitics -placement
detailed_placement

# Timing repair
# The hold margin covers the change of skew and wire from placement to
# extracted routes at the fast corner. A setup margin here and at global
# route (0.3 and 0.15 ns) added cells to crowded channels, and the routed
# slack came out no better.
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
report_clock_skew -scenes func_slow > $out_dir/skew.rpt
report_clock_latency -scenes func_slow > $out_dir/latency.rpt
report_checks -path_delay max -scene func_slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -scene func_fast -group_path_count 5 -digits 3 > $out_dir/hold.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 5 -digits 3 > $out_dir/hold_shift.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

set figures [open $out_dir/timing.txt w]
foreach scene $scenes {
  puts $figures [format "%s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $figures

# Registers on port paths against the mean arrival
# Sign-off allows 3% of the period or 500 ps, whichever is more, in a block
# with macros.
set_mode func
set port_inputs [get_ports -filter "direction == input" {csi_* bc_rx_* axi_* tun_*}]
set port_outputs [get_ports -filter "direction == output" {csi_* lane* axi_* tun_*}]
set port_registers {}
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -flat -only_cells] \
                     [get_fanin -to $port_outputs -startpoints_only -flat -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}
set spread [open $out_dir/clock.txt w]
foreach clock {core_clk cfg_clk bc_clk} {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.03 * $period, 0.5)}]
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    if {![string match func_* $scene]} continue
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set worst 0.0
    set worst_name ""
    dict for {pin time} $pins {
      set name [get_full_name [$pin instance]]
      if {![dict exists $port_registers $name]} continue
      if {abs($time - $mean) > abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_name $name
      }
    }
    puts $spread [format "%s %s mean_ns %.3f port_register_offset_ns %.3f limit_ns %.3f %s" \
      $clock $scene $mean $worst $limit $worst_name]
  }
}
foreach line $sram_clock_lines { puts $spread "sram_clock $line" }
close $spread
report_design_area

# Supplies of the tree and repair cells
global_connect
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
