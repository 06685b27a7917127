# Pins over a slew aim on the sign-off's extraction, in OpenROAD's timer
#
#   DEF=in.def SPEF=slow.spef SLEW_AIM=0.70 PINS=out.txt openroad -exit flow/slew_check.tcl
#
# The router's timer reads the SPEF's wires as a lumped load for slew: on
# run 31's first repair it read 0.60 ns at the far end of a 1.3 mm net whose
# pin the sign-off read at 1.07 ns (run record 36). OpenROAD's timer, which
# the sign-off uses, gives the repair stage (flow/fix.tcl) its list of pins
# over the aim at the slow corner in the functional mode, with scan_en and
# test_mode free, as the sign-off judges them. Pins of the SRAM macros are
# left out: their Liberty limit is one that no cell meets, and the sign-off
# holds them to the constraints' limit instead.
source flow/settings.tcl
foreach name {DEF SPEF SLEW_AIM PINS} {
  if {![info exists ::env($name)]} { error "slew_check: $name is not set" }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::env(SPEF)
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition $::env(SLEW_AIM) [current_design]
with_output_to_variable report { report_check_types -max_slew -violators -no_line_splits }
set out [open $::env(PINS) w]
set count 0
set seen {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} continue
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
  if {$master eq $sram_master} continue
  puts $out "$name $slew"
  incr count
}
close $out
puts "slew_check: $count pins over $::env(SLEW_AIM) ns"
