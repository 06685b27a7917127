# Packetizer routed ECO: the timing and rule misses that remain after detailed route
source flow/settings.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $::env(STAGE_IN)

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
source flow/padding.tcl
source flow/eco_room.tcl
pad_eco_room $eco_room_padding

# Extracted parasitics
# The kit's rules at max for the slow corner and at min for the fast, as
# sign-off extracts them. Shorts that the router left still give figures, and
# are counted among its markers below. The estimates' set_layer_rc writes its
# own values, in other units, over the layers' resistance in the database, and
# extraction takes a via's resistance from there. The technology LEF's values
# go back for extraction and into the database that this stage writes.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
proc lef_resistance {lef} {
  set file [open $lef]
  set found {}
  set layer ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
    if {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  close $file
  return $found
}
set layer_resistance [lef_resistance $tech_lef]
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

# Router markers, from its own checker
proc markers {file} {
  drt::check_drc -output_file $file
  set count 0
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $report
  return $count
}

proc figures {label} {
  global out_dir scenes
  set out [open $out_dir/timing.txt a]
  foreach scene $scenes {
    puts $out [format "%s %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $label $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $out
}
file delete $out_dir/timing.txt

extract
figures routed
proc worst {side} {
  global scenes
  return [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack $side -scene $scene }]]
}
# Slew and load repair, with scan_en and test_mode free
# Both modes hold these two ports constant, so the timer leaves their nets out
# of the slew and load checks, while sign-off still judges them. The case
# analysis is lifted for the repair and the constraints are read again after.
proc repair_limits {margin} {
  global func_sdc shift_sdc
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  repair_design -slew_margin $margin -cap_margin $margin
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
}

proc limits {} {
  global func_sdc shift_sdc
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  return $count
}
set setup_slack [worst -max]
set hold_slack [worst -min]
set over_limits [limits]
set markers [markers $out_dir/drc_routed.rpt]
set antennas [check_antennas]
set out [open $out_dir/route.txt w]
puts $out "routed router_markers $markers antenna_violations $antennas limit_violations $over_limits"
close $out
report_checks -path_delay max -scene func_slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/setup_routed.rpt
report_checks -path_delay min -scene func_fast -group_path_count 5 -digits 3 > $out_dir/hold_routed.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 5 -digits 3 > $out_dir/hold_shift_routed.rpt

# ECO rounds
# Repair works on the extracted parasitics, slew and load included. Only nets
# whose cells were added, resized or moved are routed again, from what is left
# of their wires. The antenna repair adds diodes only: its bridges and
# repeaters rerouted a thousand nets a round on run 16's layout, and setup
# fell from -0.154 to -0.799 ns over three rounds. A round that
# leaves more router markers than it found is the last: on the crowded
# three-stream layout each further round added some (63, 66, 79, 80). A
# round that leaves setup worse, or neither fewer antennas nor fewer limit
# misses, is the last too: trial 22G's second and third rounds took setup
# from -0.386 to -1.612 ns for 4 limit misses and 4 antenna nets.
# Useful skew at the tunnel's segment_ready registers
# They end the paths from the tunnel's response inputs, whose budget counts
# from the clock of the tunnel's response store (4.63 ns at the slow corner),
# and the tree clocked them at 4.15 ns: with the east SRAMs' top-edge pins
# cleared, sign-off missed setup there by 0.095 ns (trial 24J). The paths
# that they start had 1.02 ns and more to spare, and those that end at them
# 0.57 ns of hold at the fast corner. The clock tree stage gives the ready
# registers such a delay; put in there for these two as well, it changed the
# global route behind it by 2 tracks of overflow at the middle channel's
# mouth (trial 24K), so the first round puts it in on the routed layout, where
# only the two clock pins' nets are routed again.
proc tunnel_skew {} {
  global useful_skew_cell
  set skewed 0
  foreach cell [get_cells -quiet u_tunnel.segment_ready*] {
    set pin [get_pins -of_objects $cell -filter "is_clock"]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    insert_buffer -buffer_cell $useful_skew_cell -load_pins [list [get_full_name $pin]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name tunnel_clock_delay -net_name tunnel_clock_delay
    incr skewed
  }
  if {$skewed != 2} { error "route_eco: $skewed segment_ready registers for the useful skew, not 2" }
}

# Far SRAM clock branches
# Each SRAM's clock buffer hangs on the register leaf nearest its clock pin
# (clock tree stage), and in run 25 one leaf also drove an SRAM buffer
# 447 um away, which put five of its register clock pins at 150.9 ps at the
# typical corner against the limit of 150. A buffer that far from its leaf
# driver moves to a copy of that driver, on the leaf's own parent net beside
# the driver, so the leaf keeps only its nearby sinks and the SRAM keeps the
# same number of stages.
set sram_branch_reach 200.0
proc sram_clock_branches {} {
  global sram_branch_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match sram_clock_buffer_* [$inst getName]]} continue
    set input [$inst findITerm A]
    set leaf [$input getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "route_eco: no driver on [$leaf getName]" }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $sram_branch_reach * $dbu} continue
    set parent [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $parent
    insert_buffer -buffer_cell [[$driver getMaster] getName] -net [$parent getName] \
      -load_pins [list [$inst getName]/A] \
      -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
      -buffer_name sram_clock_branch -net_name sram_clock_branch
    incr split
  }
  puts "route_eco: $split SRAM clock buffers moved to copies of their far leaf drivers"
}

set rounds 0
set gaining 1
set previous_markers $markers
while {$rounds < 3 && $gaining && $markers <= $previous_markers
       && ($rounds == 0 || $setup_slack < 0.0 || $hold_slack < 0.0 || $over_limits > 0 || $markers > 0 || $antennas > 0)} {
  incr rounds
  set previous_markers $markers
  set previous_setup $setup_slack
  set previous_antennas $antennas
  set previous_limits $over_limits
  global_route -start_incremental
  if {$rounds == 1} {
    tunnel_skew
    sram_clock_branches
    # A stretch beside each clock gate of the ECO logic (flow/eco_room.tcl),
    # legalized with the round's repairs
    reserve_gate_room $eco_reserve_sites
  }
  if {$over_limits > 0} { repair_limits 10 }
  if {$setup_slack < 0.0} { repair_timing -setup -setup_margin 0.02 }
  if {$hold_slack < 0.0} { repair_timing -hold -hold_margin 0.02 }
  detailed_placement
  check_placement
  global_route -end_incremental
  # Diodes add load, so slew and load are repaired again behind them: left
  # alone they put 111 pins over the slew limit at sign-off (run 23). Put in
  # ahead of the first repair, the diodes and buffers were legalized together
  # and moved cells up to 193 um (run 24).
  if {$antennas > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 30
    global_route -start_incremental
    repair_limits 10
    detailed_placement
    check_placement
    global_route -end_incremental
  }
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $out_dir/drc.rpt -verbose 1
  global_connect
  extract
  figures eco$rounds
  set setup_slack [worst -max]
  set hold_slack [worst -min]
  set over_limits [limits]
  set markers [markers $out_dir/drc_eco$rounds.rpt]
  set antennas [check_antennas]
  set out [open $out_dir/route.txt a]
  puts $out "eco$rounds router_markers $markers antenna_violations $antennas limit_violations $over_limits"
  close $out
  if {($setup_slack < 0.0 && $setup_slack < $previous_setup)
      || ($antennas >= $previous_antennas && $over_limits >= $previous_limits)} {
    set gaining 0
  }
}

# Limits round
# The rounds stop once setup gets worse, and the last can leave a few of its
# own buffers over the slew limit: a buf_1 that drives 180 um (four pins in
# trial 24L). One more round repairs slew and load alone, with no diodes and
# no timing repair, so it touches only those nets.
if {$over_limits > 0} {
  global_route -start_incremental
  repair_limits 10
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $out_dir/drc.rpt -verbose 1
  global_connect
  extract
  figures limits
  set over_limits [limits]
  set markers [markers $out_dir/drc_limits.rpt]
  set antennas [check_antennas]
  set out [open $out_dir/route.txt a]
  puts $out "limits router_markers $markers antenna_violations $antennas limit_violations $over_limits"
  close $out
}

# Drivers over the slew limit behind the skew round
# Each is sized up in place, or given one strong buffer beside it where it
# has no larger size (a register or a delay cell).
set slew_buffer_cell sky130_fd_sc_hd__buf_4
proc slew_drivers {} {
  global dont_use_cells slew_buffer_cell func_sdc shift_sdc
  set block [ord::get_db_block]
  # The stage's extraction reads less slew on these nets than the sign-off's,
  # so the list is taken against the limit less 15%.
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition 0.6375 [current_design]
  }
  with_output_to_variable report { report_check_types -max_slew -violators -scenes func_slow -no_line_splits }
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin is_port]} continue
    # The SRAMs' address pins carry a limit that no cell meets; sign-off
    # holds them to the constraints' limit instead.
    set sink [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$sink eq "NULL" || [[$sink getMaster] isBlock]} continue
    if {[get_property $pin direction] ne "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $pin] != 1} continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [lsearch -exact $drivers $inst] >= 0 || [[$inst getMaster] isBlock]} continue
    lappend drivers $inst
  }
  set sized 0
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    set done 0
    if {[regexp {^(.*_)(\d+)$} $master -> family drive]} {
      foreach stronger {2 4 8 12 16} {
        if {$stronger <= $drive} continue
        set candidate $family$stronger
        if {[get_lib_cells -quiet */$candidate] eq ""} continue
        set banned 0
        foreach pattern $dont_use_cells { if {[string match $pattern $candidate]} { set banned 1 } }
        if {$banned} continue
        set done [replace_cell [$inst getName] $candidate]
        break
      }
    }
    if {!$done} {
      set net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [[$iterm getNet] getName] }
      }
      if {$net eq ""} continue
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $slew_buffer_cell -net [get_nets $net] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name slew_driver -net_name slew_driver
      set done 1
    }
    incr sized $done
  }
  return $sized
}

# Useful skew at registers that still miss setup
# The rounds can leave a register short on a path that crosses the crowded
# east column through the first round's slew buffers, while every path that
# it starts has time to spare (run 29: the stream mux's fetch_word registers,
# 1.34 ns short, with more than 6 ns after them). A register that misses by
# more than 0.45 ns, about what this stage's estimate reads below the
# sign-off's extraction, gets delay cells on its clock pin: as many as its
# miss less that needs, with 0.15 ns in hand, and no more than the paths it
# starts allow with 0.2 ns left, at 0.45 ns a cell. The hold repair then pads
# the paths into it. Slew repair by buffers is left out here: behind the first round's it
# put buffers on those paths again and took setup to -1.81 ns.
proc late_register_skew {} {
  global useful_skew_cell
  set late {}
  foreach path [find_timing_paths -path_delay max -scene func_slow -group_path_count 50 -endpoint_path_count 1 -slack_max -0.45] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell eq "" || ![get_property $cell is_sequential]} continue
    set after [find_timing_paths -path_delay max -scene func_slow -from $cell]
    if {![llength $after]} continue
    lappend late [list [get_full_name $cell] [expr {-[get_property $path slack]}] [get_property [lindex $after 0] slack]]
  }
  set skewed 0
  foreach item $late {
    lassign $item name miss after
    set cells [expr {min(int(ceil(($miss - 0.3) / 0.45)), int(floor(($after - 0.2) / 0.45)))}]
    if {$cells < 1} continue
    set cell [get_cells $name]
    set clock_pin [get_full_name [get_pins -of_objects $cell -filter "is_clock"]]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set i 0} {$i < $cells} {incr i} {
      insert_buffer -buffer_cell $useful_skew_cell -load_pins [list $clock_pin] -location $location \
        -buffer_name late_clock_delay -net_name late_clock_delay
    }
    puts "route_eco: $name misses by [format %.3f $miss] ns, $cells delay cells on its clock"
    incr skewed
  }
  return $skewed
}

# Delay cells too far from their register
# The rows around some late registers are full, and the legalizer put their
# delay cells 90 to 200 um away, whose wires then broke the clock slew limit
# at the typical corner (313.7 ps against 150 on run 29). A chain with a cell
# farther than the reach from its register is taken out again, and the
# register keeps its clock from the leaf.
set delay_reach 25.0
proc drop_far_delays {} {
  global delay_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set dropped 0
  set far_chains {}
  foreach inst [$block getInsts] {
    if {![string match late_clock_delay* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    # The chain is walked from the cell next to its register.
    if {[llength $sinks] != 1 || [string match late_clock_delay* [[[lindex $sinks 0] getInst] getName]]} continue
    set clock_pin [lindex $sinks 0]
    lassign [[$clock_pin getInst] getLocation] register_x register_y
    set chain {}
    set far 0
    set cell $inst
    while {[string match late_clock_delay* [$cell getName]]} {
      lappend chain $cell
      lassign [$cell getLocation] x y
      if {abs($x - $register_x) + abs($y - $register_y) > $delay_reach * $dbu} { set far 1 }
      set input [[$cell findITerm A] getNet]
      set cell [[$input getFirstOutput] getInst]
    }
    if {$far} { lappend far_chains [list $clock_pin $input $chain] }
  }
  foreach item $far_chains {
    lassign $item clock_pin input chain
    $clock_pin disconnect
    $clock_pin connect $input
    foreach cell $chain {
      set net [[$cell findITerm X] getNet]
      odb::dbInst_destroy $cell
      if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }
    puts "route_eco: delay cells of [[$clock_pin getInst] getName] taken out, [llength $chain] cells, one over $delay_reach um away"
    incr dropped
  }
  return $dropped
}

if {$setup_slack < 0.0} {
  global_route -start_incremental
  set skewed [late_register_skew]
  detailed_placement
  set skewed [expr {$skewed - [drop_far_delays]}]
  repair_timing -hold -hold_margin 0.02
  puts "route_eco: [slew_drivers] drivers over the slew limit sized up"
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $out_dir/drc.rpt -verbose 1
  global_connect
  extract
  figures skew
  set over_limits [limits]
  # Once more on the extracted wires, which gave some of the new cells' nets
  # more slew than the estimates.
  global_route -start_incremental
  puts "route_eco: [slew_drivers] drivers over the slew limit sized up after routing"
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $out_dir/drc.rpt -verbose 1
  global_connect
  extract
  figures slew
  # The sizing takes a little setup from paths that met, so cells are sized
  # up once more for setup alone, with no buffer that could add slew, aiming
  # at the sign-off's reading rather than this stage's.
  global_route -start_incremental
  repair_timing -setup -setup_margin -0.3 -sequence size -skip_size_down
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $out_dir/drc.rpt -verbose 1
  global_connect
  extract
  figures sizing
  set over_limits [limits]
  set markers [markers $out_dir/drc_skew.rpt]
  set antennas [check_antennas]
  set out [open $out_dir/route.txt a]
  puts $out "skew registers $skewed router_markers $markers antenna_violations $antennas limit_violations $over_limits"
  close $out
}

check_antennas -report_file $out_dir/antenna.rpt
report_checks -path_delay max -scene func_slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -scene func_fast -group_path_count 5 -digits 3 > $out_dir/hold.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 5 -digits 3 > $out_dir/hold_shift.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_design_area

use_lef_resistance
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
