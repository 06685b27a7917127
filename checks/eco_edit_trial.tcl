# Trial of an ECO edit script on a copy of a routed database: edit, legal places, netlist for the proof
source flow/settings.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The constraints take the clocks as propagated only with this set.
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_file
set_placement_padding -masters $tie_cell -left 1 -right 1

# Start places
remove_fillers
foreach inst [$block getInsts] {
  set start([$inst getName]) [list {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set start_count [array size start]

# Edit
source $::env(ECO_EDIT)
set added {}
foreach inst [$block getInsts] {
  if {![info exists start([$inst getName])]} {
    lappend added $inst
    set target([$inst getName]) [$inst getLocation]
  }
}
set removed [expr {$start_count + [llength $added] - [llength [$block getInsts]]}]

# Legal places
# Start cells are held, so only the new cells move, as far as the nearest
# free sites. The stage's own legalization may do better by moving start
# cells within the limit.
set max_displacement 10
foreach inst [$block getInsts] {
  if {[info exists start([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start($name)] && [lindex $start($name) 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Displacement
set moved 0
set largest 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)]} continue
  lassign $start($name) x y
  lassign [$inst getLocation] now_x now_y
  set gap [expr {hypot($now_x - $x, $now_y - $y) / double($dbu)}]
  if {$gap > 0.0} {
    incr moved
    set largest [expr {max($largest, $gap)}]
  }
}
puts [format "trial: %d cells added, %d removed, %d start cells moved, largest %.2f um" [llength $added] $removed $moved $largest]
foreach inst $added {
  lassign $target([$inst getName]) x y
  lassign [$inst getLocation] now_x now_y
  puts [format "trial: %s at (%.1f, %.1f), %.1f um from its target" [$inst getName] \
    [expr {$now_x / double($dbu)}] [expr {$now_y / double($dbu)}] [expr {hypot($now_x - $x, $now_y - $y) / double($dbu)}]]
}

# Timing through the new cells, placement parasitics
estimate_parasitics -placement
set new_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend new_nets [[$iterm getNet] getName] }
  }
}
report_checks -path_delay max -through [get_nets $new_nets] -group_path_count 3 -format end
report_checks -path_delay min -through [get_nets $new_nets] -group_path_count 3 -format end
report_worst_slack -max
report_worst_slack -min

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
write_def $out_dir/$design_top.def
write_verilog -remove_cells $physical $out_dir/$design_top.v
