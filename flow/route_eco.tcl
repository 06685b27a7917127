# Packetizer routed ECO: the timing and rule misses that remain after detailed route
source flow/settings.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Extracted parasitics
# The kit's rules at max for the slow corner and at min for the fast, as
# sign-off extracts them. Shorts that the router left still give figures, and
# are counted among its markers below.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
proc extract {} {
  global rules out_dir
  foreach corner {slow fast} rc {max min} {
    extract_parasitics -ext_model_file $rules.$rc.calibre -allow_connection_faults
    write_spef $out_dir/$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$corner.spef
  }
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
  global out_dir
  set out [open $out_dir/timing.txt a]
  foreach corner {slow fast} {
    puts $out [format "%s %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $out
}
file delete $out_dir/timing.txt

extract
figures routed
set setup_slack [worst_slack -max -corner slow]
set hold_slack [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
set routed_markers [markers $out_dir/drc_routed.rpt]
set routed_antennas [check_antennas]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/setup_routed.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $out_dir/hold_routed.rpt

# ECO round
# Repair works on the extracted parasitics. Only nets whose cells were added,
# resized or moved are routed again, from what is left of their wires.
set changed 0
if {$setup_slack < 0.0 || $hold_slack < 0.0 || $routed_markers > 0 || $routed_antennas > 0} {
  global_route -start_incremental
  if {$setup_slack < 0.0} { repair_timing -setup -setup_margin 0.02 }
  if {$hold_slack < 0.0} { repair_timing -hold -hold_margin 0.02 }
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $out_dir/drc.rpt -verbose 1
  set changed 1
  extract
  figures eco
}

set final_markers [markers $out_dir/drc_final.rpt]
set final_antennas [check_antennas -report_file $out_dir/antenna.rpt]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_design_area

set out [open $out_dir/route.txt w]
puts $out "eco_round $changed"
puts $out "router_markers_routed $routed_markers"
puts $out "router_markers $final_markers"
puts $out "antenna_violations_routed $routed_antennas"
puts $out "antenna_violations $final_antennas"
close $out

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
