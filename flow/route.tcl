# Packetizer global route, repair on global routes, antennas and detailed route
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

# Routing capacity
# A fifth of met1 is kept for the detailed router, which reaches the cells'
# pins there. met2 to met4 keep nothing back: the last overflow sat in the
# crossings of the middle channel, where no cell stands (run record 15).
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment met2-met4 $upper_routing_adjustment

source flow/congestion.tcl

proc timing_figures {file label} {
  global scenes
  set out [open $file a]
  foreach scene $scenes {
    puts $out [format "%s %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $label $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $out
}
file delete $out_dir/timing.txt

# Global route
set first_overflow [routed_overflow $out_dir/congestion.rpt -allow_congestion]
estimate_parasitics -global_routing
timing_figures $out_dir/timing.txt global_route

# Repair on global routes
# Hold alone is repaired here, and slew, load and setup after detailed
# routing, on extracted wires, by the routed ECO stage. On run 30's layout,
# which met every limit but slew and reached -0.48 ns at global route with
# no overflow, the repairs here inserted 1,380 buffers for 200 slew misses
# and rebuilt 547 cones of logic, and left 3,886 tracks of overflow, with a
# tenth of each limit in hand as with a fifth.
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
detailed_placement
set repair_overflow 0
set timing_overflow [routed_overflow $out_dir/congestion_timing.rpt -end_incremental]
estimate_parasitics -global_routing
timing_figures $out_dir/timing.txt repaired

# Antennas
# The SRAM views carry a gate area on each input, so nets into the macros
# are judged too. On global routes the check leaves out what metal bridges
# could cure, and the detailed router builds none, so run 16's layout read 1
# violation here and 521 after detailed routing. Diodes alone are counted in
# full. Detailed routes still came out above these estimates, by a median of
# 1.37 and a quartile of 1.71 times the limit on run 19B's layout, so the
# margin keeps half of each limit in hand.
global_route -start_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 50
check_placement
set final_overflow [routed_overflow $out_dir/congestion_antenna.rpt -end_incremental]
global_connect
estimate_parasitics -global_routing
timing_figures $out_dir/timing.txt antennas

# No fresh global route
# A whole global route of the repaired layout gave trials 19C to 19H as much
# overflow as the incremental routes or more (1 to 10 tracks against 1 to 6,
# mostly along the south edge), so the gate reads the incremental one
# (run record 19).

report_checks -path_delay max -scene func_slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/setup_global.rpt
report_checks -path_delay min -scene func_fast -group_path_count 5 -digits 3 > $out_dir/hold_global.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 5 -digits 3 > $out_dir/hold_shift_global.rpt
set figures [open $out_dir/route.txt w]
puts $figures "overflow_first_tracks $first_overflow"
puts $figures "overflow_repair_tracks $repair_overflow"
puts $figures "overflow_timing_tracks $timing_overflow"
puts $figures "overflow_tracks $final_overflow"
close $figures
write_db $out_dir/global.odb

# Gate to detailed routing
# Detailed routing takes most of the run. A layout with overflow, or one that
# misses setup by more than the ECO stage can mend, goes back for a fix first.
# A run may widen either bound for a miss whose cause lies outside the
# layout, and its record says why.
set least_setup_slack $::env(LEAST_SETUP_SLACK)
set most_overflow $::env(MOST_OVERFLOW)
set setup_slack [worst_slack -max -scene func_slow]
if {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)} {
  puts "route: stopped after global route, as asked"
  exit
}
if {$final_overflow > $most_overflow} {
  error "route: $final_overflow tracks of overflow after repair; see $out_dir/congestion_antenna.rpt"
}
if {$setup_slack < $least_setup_slack} {
  error [format "route: setup slack %.3f ns at global route, below %.2f ns" $setup_slack $least_setup_slack]
}

# Detailed route
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $out_dir/drc.rpt -verbose 1
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
set markers 0
set report [open $out_dir/drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $report

set figures [open $out_dir/route.txt a]
puts $figures "router_markers $markers"
puts $figures "antenna_violations $antennas"
close $figures
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
