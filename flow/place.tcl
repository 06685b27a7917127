# Packetizer global placement, timing at the slow corner and congestion
source flow/settings.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(STAGE_IN)

# Constraints
# A constraint that names nothing would leave its paths untimed unseen.
with_output_to_variable sdc_messages { read_sdc $func_sdc }
puts -nonewline $sdc_messages
set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $sdc_messages]
if {[llength $unmatched]} { error "$func_sdc names objects that the design lacks: $unmatched" }

source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Global placement
source flow/padding.tcl
source flow/eco_room.tcl
mark_eco_room
pad_eco_room $eco_room_padding
global_placement -timing_driven -routability_driven -density $place_density
set block [ord::get_db_block]

# Read channel registers
# The SRAMs' read data is captured once near the macro and once more at the
# east end of its row. Global placement put up to a third of a bank's
# channel registers in the middle channel, so its read data crossed the
# middle channel's crossings twice (run record 15). Any that land west of
# the east column move to its west edge, level with their bank's top edge,
# and legalization finds their rows. The capture registers stay where global
# placement puts them, and the read strips buffer the read data to them.
# Placed in the strips above their pins, they left the route stage with 8
# tracks of overflow, and fenced there with 6 (trials 22I and 22J).
set array_east 0
set bank_top {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set array_east [expr {max($array_east, [$box xMax])}]
  if {[regexp {(\d+)\D*\.u_sram_} [$inst getName] -> bank]} { dict set bank_top $bank [$box yMax] }
}
set target_x [expr {$array_east + round(($halo + $mouth_depth) * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {(\d+)\D*\.u_stream_buffer\.channel_data} [$inst getName] -> bank]} continue
  if {[lindex [$inst getLocation] 0] >= $array_east} continue
  $inst setLocation $target_x [dict get $bank_top $bank]
  incr moved
}
puts "place: $moved read channel registers moved to the east column"

# Core reset branch to the west
# The core reset's synchronizer stands by its pin in the south-east, and the
# few registers in the channels between the SRAMs (the ingress among them)
# lie up to 1.7 mm from it. Repair buffered the wire to them as a chain of
# 45 buffers, which missed the recovery check by 1.1 ns at global route in
# run 30. Those registers move from the reset's buffer tree to a buffer of
# their own at their middle, fed from the tree's root, so the long wire to
# it is one two-pin net that later repair can space evenly. Taking the whole
# tree off instead and building it again left 1,110 slew misses at global
# route and 1,536 tracks of overflow after repair (run 30).
proc buffer_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_\d+$} [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set reset_count {}
foreach net [$block getNets] {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr count }
  }
  if {$count} { dict incr reset_count [[buffer_root $net] getName] $count }
}
set reset_root ""
set reset_pins 0
dict for {name count} $reset_count {
  if {$count > $reset_pins} {
    set reset_pins $count
    set reset_root $name
  }
}
if {$reset_pins < 1000} { error "place: the largest reset tree reaches only $reset_pins reset pins" }
set root_net [$block findNet $reset_root]
set far_pins {}
set frontier [list $root_net]
set sum_x 0
set sum_y 0
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      lappend frontier [[$inst findITerm X] getNet]
      continue
    }
    if {[[$iterm getMTerm] getName] ne "RESET_B"} continue
    lassign [$inst getLocation] x y
    if {$x >= $array_east} continue
    lappend far_pins $iterm
    incr sum_x $x
    incr sum_y $y
  }
}
if {[llength $far_pins]} {
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster $reset_branch_cell] reset_west_branch]
  [$branch findITerm A] connect $root_net
  set branch_net [odb::dbNet_create $block reset_west]
  [$branch findITerm X] connect $branch_net
  foreach iterm $far_pins {
    $iterm disconnect
    $iterm connect $branch_net
  }
  $branch setLocation [expr {$sum_x / [llength $far_pins]}] [expr {$sum_y / [llength $far_pins]}]
  $branch setPlacementStatus PLACED
  global_connect
}
# Buffers of the tree that the branch left without loads
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
    incr unloaded
  }
}
puts "place: [llength $far_pins] of the $reset_pins reset pins of $reset_root west of the east column on a branch buffer, $unloaded buffers left without loads taken out"

# Density caps guide global placement only, so they go before legalizing.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# Legal places, so that taps, halos and the scan stitch see cells in rows
detailed_placement
reserve_eco_room $eco_reserve_pitch $eco_reserve_sites
detailed_placement
check_placement

# Macros
# Every SRAM stays where the floorplan put it: inside the core, at R0, on the
# manufacturing grid and clear of the others.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ne "R0"} { error "$name is at [$inst getOrient], not R0" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "$name is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set against [$other getBBox]
    if {[$box xMin] < [$against xMax] && [$against xMin] < [$box xMax] && [$box yMin] < [$against yMax] && [$against yMin] < [$box yMax]} {
      error "$name overlaps [$other getName]"
    }
  }
}

# Setup repair at the slow corner
# Sizing and buffering on the placed wires, with ideal clocks. The worst
# slack of global placement alone is kept for comparison.
estimate_parasitics -placement
set placed_wns [worst_slack -max]
set placed_tns [total_negative_slack -max]
report_checks -path_delay max -group_path_count 20 -format end -slack_max 0 > $out_dir/placed_ends.rpt
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Supplies of the cells that placement added
global_connect
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend loose [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
if {[llength $loose]} { error "[llength $loose] supply pins on no net, such as [lrange $loose 0 4]" }

# Timing at the slow corner
estimate_parasitics -placement
# The timer lists an endpoint that only a set_max_delay from an asynchronous
# port reaches as unconstrained, so a listed endpoint fails only where no
# timed path reaches it.
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock }
set open_ends {}
foreach line [split $gaps \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  with_output_to_variable path { report_checks -to [get_pins -quiet $name] -format end }
  if {![regexp {\((MET|VIOLATED)\)} $path]} { lappend open_ends $name }
}
if {[llength $open_ends] || [regexp {register|clock} $gaps]} {
  error "constraints leave endpoints or registers untimed:\n$gaps"
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $out_dir/hold.rpt
set figures [open $out_dir/timing.txt w]
puts $figures [format "placed_wns_ns %.3f" $placed_wns]
puts $figures [format "placed_tns_ns %.3f" $placed_tns]
puts $figures [format "setup_wns_ns %.3f" [worst_slack -max]]
puts $figures [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $figures [format "hold_wns_ns %.3f" [worst_slack -min]]
puts $figures [format "hold_tns_ns %.3f" [total_negative_slack -min]]
# Slack kept for the ECOs: the scheduler's grant loop, the ingress commit and
# the ingress control register
foreach {name from to} {
  grant_loop "u_frame_scheduler.*" "u_frame_scheduler.*"
  ingress_commit "u_ingress.*" "u_ingress.commit* u_ingress.committed_pointer* u_ingress.write_pointer*"
  ingress_control "u_register_file.*drop_corrected*" "u_register_file.*drop_corrected* u_ingress.*"
} {
  set from_cells [get_cells -quiet $from]
  set to_cells [get_cells -quiet $to]
  if {![llength $from_cells] || ![llength $to_cells]} { error "$name: the design has no registers like $from or $to" }
  with_output_to_variable path { report_checks -from $from_cells -to $to_cells -format end }
  if {![regexp {(-?[\d.]+) \((MET|VIOLATED)\)} $path -> slack]} { set slack "none" }
  puts $figures "eco_${name}_slack_ns $slack"
}
with_output_to_variable area_line { report_design_area }
regexp {Design area ([\d.]+) um\^2 ([\d.]+)% utilization} $area_line -> design_area row_utilization
puts $figures [format "design_area_um2 %.0f" $design_area]
puts $figures [format "row_utilization_pct %.1f" $row_utilization]
close $figures

# Congestion
# The clock nets have no trees yet and the scan swap holds every SCD and SCE
# on one tie until the stitch, so nets above the fanout limit stay out of
# this route.
source flow/congestion.tcl
set overflow [routed_overflow $out_dir/congestion.rpt -allow_congestion -skip_large_fanout_nets $route_fanout_limit]
set crowded 0
if {[file exists $out_dir/congestion.rpt]} {
  set crowded [regexp -all {capacity:\d+ usage:\d+ congestion:} [read [set report [open $out_dir/congestion.rpt]]]]
  close $report
}
set congestion [open $out_dir/congestion.txt w]
puts $congestion "overflow_tracks $overflow"
puts $congestion "crowded_gcells $crowded"
puts -nonewline $congestion $::route_messages
close $congestion

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
