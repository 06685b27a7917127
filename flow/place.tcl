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
# conb_1 beside some cells breaks a poly rule, so it keeps a site free on
# each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -routability_driven -density $place_density

# Legal places, so that taps, halos and the scan stitch see cells in rows
detailed_placement
check_placement

# Supplies of the cells that placement added
global_connect
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend loose [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
if {[llength $loose]} { error "[llength $loose] supply pins on no net, such as [lrange $loose 0 4]" }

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
puts $figures [format "setup_wns_ns %.3f" [worst_slack -max]]
puts $figures [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $figures [format "hold_wns_ns %.3f" [worst_slack -min]]
puts $figures [format "hold_tns_ns %.3f" [total_negative_slack -min]]
close $figures
report_design_area

# Congestion
with_output_to_variable route_messages {
  global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt
}
puts -nonewline $route_messages
set overflow 0
set crowded 0
set report [open $out_dir/congestion.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    incr overflow [expr {$usage - $capacity}]
    incr crowded
  }
}
close $report
set congestion [open $out_dir/congestion.txt w]
puts $congestion "overflow_tracks $overflow"
puts $congestion "crowded_gcells $crowded"
puts -nonewline $congestion $route_messages
close $congestion

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
