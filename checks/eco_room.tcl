# Room for the ECOs: setup slack on their paths and cell density around them
# Run from the repository root: DEF=... [SPEF=file|placement] openroad -exit checks/eco_room.tcl
source flow/settings.tcl
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/final/$design_top.def"}]
# The SRAM views and the slow corner's SPEF come from the DEF's own build folder.
set layout_dir [file dirname [file dirname $def_file]]
set corner ss_100C_1v60
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$layout_dir/handoff/${design_top}_$corner.spef"}]
set least_slack 1.5
set most_density 0.60
set reach 30.0

# Register groups of the ECO paths
set groups {
  grant_loop      {u_frame_scheduler.*}
  ingress_commit  {u_ingress.commit* u_ingress.write_pointer*}
  ingress_control {u_register_file.drop_corrected* u_register_file.copy_drop_corrected*}
}

set failures 0
proc verdict {name ok detail} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}
proc give_up {reason} {
  puts "FAIL eco_room: cannot be computed: $reason"
  exit 2
}

# Views
foreach file [list $def_file $layout_dir/views/$sram_master.lef $layout_dir/views/${sram_master}_TT_1p8V_25C.lib] {
  if {![file exists $file]} { give_up "$file is missing" }
}
set_thread_count 4
read_lef $tech_lef
read_lef $cell_lef
read_lef $layout_dir/views/$sram_master.lef
read_liberty $slow_lib
read_liberty $layout_dir/views/${sram_master}_TT_1p8V_25C.lib
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Parasitics
# SPEF=placement estimates from placement. A SPEF that is given must exist.
# Without SPEF the check takes the hand-off SPEF for the final DEF of its
# build folder, and estimates for an earlier stage's DEF, since the hand-off
# SPEF belongs to the final layout. The SPEF is read again after the SDC
# because set_load drops its annotation.
set final_def [file normalize $layout_dir/final/$design_top.def]
if {[info exists ::env(SPEF)]} {
  set use_spef [expr {$::env(SPEF) ne "placement"}]
  set why "asked for"
} else {
  set use_spef [expr {[file normalize $def_file] eq $final_def}]
  set why "the hand-off SPEF belongs to the final layout, not to this DEF"
}
if {$use_spef} {
  if {![file exists $spef_file]} { give_up "$spef_file is missing" }
  set parasitics "SPEF $spef_file"
  read_spef $spef_file
} else {
  set parasitics "estimated from placement ($why)"
  source $rc_file
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $func_sdc
if {$use_spef} {
  read_spef $spef_file
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} continue
    if {[regexp {^(.*)/([^/]+)$} $driver -> name pin]} {
      set inst [$block findInst $name]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
      set ports 0
    } else {
      set term [$block findBTerm $driver]
      set ports 1
    }
    if {$term eq "NULL"} {
      lappend bare $driver
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [list]} }]
    if {[llength [concat {*}$loads]] || [llength [$net getBTerms]] > $ports} { lappend bare $driver }
  }
  if {[llength $bare]} { give_up "[llength $bare] loaded nets have no parasitics in the SPEF, such as [lrange $bare 0 2]" }
} else {
  estimate_parasitics -placement
}
puts "layout: $def_file"
puts "timing: func mode, $corner Liberty, parasitics $parasitics"

# Setup slack
# Every path that starts or ends at a register of the group counts, setup and
# output checks alike. Recovery and removal belong to the reset tree.
proc worst_path {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack] {
    if {[$end check_role] in {recovery removal}} continue
    set slack [expr {[$end slack] * 1e9}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
    }
  }
  return $worst
}

set registers {}
foreach {group patterns} $groups {
  set cells [get_cells -quiet $patterns]
  if {![llength $cells]} { give_up "$group: the netlist has no register like $patterns" }
  dict set registers $group $cells
  set figures {}
  foreach direction {from to} {
    set worst [worst_path -$direction $cells]
    if {$worst eq ""} { give_up "$group: no constrained path $direction [llength $cells] registers" }
    dict set figures $direction $worst
  }
  set slack [expr {min([lindex [dict get $figures from] 0], [lindex [dict get $figures to] 0])}]
  verdict ${group}_setup [expr {$slack >= $least_slack}] [format "%.3f ns (at least %.1f) over %d registers" $slack $least_slack [llength $cells]]
  dict set figures within [worst_path -from $cells -to $cells]
  foreach {direction label} {from leaving to entering within inside} {
    if {[dict get $figures $direction] eq ""} continue
    lassign [dict get $figures $direction] path_slack start end
    puts [format "     %-24s %.3f ns %s, %s to %s" "" $path_slack $label $start $end]
  }
}

# Cells of each group
# Names of gates do not survive synthesis, so a group's logic is found as the
# fan-in of its registers' D pins, back to the registers and ports that launch
# it. The scan and reset pins are left out, since their fan-in is the chain
# and the reset tree.
proc logic_cells {cells own} {
  set found {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] isSequential] && [$inst getName] ni $own} continue
    dict set found $inst 1
  }
  return [dict keys $found]
}
set anchors {}
dict for {group cells} $registers {
  set own [lmap cell $cells { [sta::sta_to_db_inst $cell] getName }]
  set data_pins [get_pins -of_objects $cells -filter "direction == input"]
  set data_pins [concat {*}[lmap pin $data_pins { expr {[get_property $pin lib_pin_name] in {D DE} ? $pin : [list]} }]]
  if {![llength $data_pins]} { give_up "$group: its registers have no D pin" }
  dict set anchors $group [logic_cells [concat $cells [get_fanin -to $data_pins -flat -only_cells]] $own]
}

# The control register's group also takes the cells that its core copy
# drives in the ingress, up to the registers there.
set copy_outputs [get_pins -of_objects [get_cells u_register_file.copy_drop_corrected*] -filter "direction == output"]
set ingress_ends {}
foreach pin [get_fanout -from $copy_outputs -flat -endpoints_only] {
  if {[string match u_ingress.* [get_full_name $pin]]} { lappend ingress_ends [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] }
}
if {![llength $ingress_ends]} { give_up "ingress_control: the core copy drives no ingress register" }
set driven [logic_cells [get_fanout -from $copy_outputs -flat -only_cells] $ingress_ends]
dict set anchors ingress_control [lsort -unique [concat [dict get $anchors ingress_control] $driven]]
puts "ingress_control: the core copy reaches [llength [lsort -unique $ingress_ends]] ingress registers"

# Local density
# Each cell of a group gets a window of its own, its box grown by 30 um on
# every side. Density is the area of the placed cells in the window (taps
# included, fill and decap cells left out, since an ECO removes those) over
# the free area in it: the area of the rows, which the floorplan cut around
# the macros and their halos, less any hard placement blockage. Soft ones
# stay free, because legalization places into them.
set margin [expr {round($reach * $dbu)}]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Free stretches of each row
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blocked [$blockage getBBox] }
}
proc cut {stretches from to} {
  set kept {}
  foreach stretch $stretches {
    lassign $stretch x0 x1
    if {$to <= $x0 || $from >= $x1} {
      lappend kept $stretch
      continue
    }
    if {$from > $x0} { lappend kept [list $x0 $from] }
    if {$to < $x1} { lappend kept [list $to $x1] }
  }
  return $kept
}
set heights {}
array set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict set heights $y [$box dy]
  set stretches [list [list [$box xMin] [$box xMax]]]
  foreach stop $blocked {
    if {[$stop yMax] > $y && [$stop yMin] < [$box yMax]} { set stretches [cut $stretches [$stop xMin] [$stop xMax]] }
  }
  lappend free($y) {*}$stretches
}
set row_ys [lsort -integer [dict keys $heights]]
set tallest [tcl::mathfunc::max {*}[dict values $heights]]

# Cell edges in each row, sorted, with running sums
array set lefts {}
array set rights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set y [$box yMin]
  if {![$inst isPlaced] || ![dict exists $heights $y] || [$box getDY] != [dict get $heights $y]} {
    give_up "[$inst getName] does not sit in a row"
  }
  lappend lefts($y) [$box xMin]
  lappend rights($y) [$box xMax]
}
proc running {edges} {
  set sorted [lsort -integer $edges]
  set sum 0
  return [list $sorted [lmap edge $sorted { incr sum $edge }]]
}
foreach y [array names lefts] {
  set lefts($y) [running $lefts($y)]
  set rights($y) [running $rights($y)]
}

# Cell length in row y left of x. A cell adds x - left once x passes its
# left edge and takes back x - right once x passes its right edge, which
# stays right where cells overlap.
proc covered {y x} {
  set length 0
  foreach {edges sign} [list $::lefts($y) 1 $::rights($y) -1] {
    lassign $edges sorted sums
    set last [lsearch -sorted -integer -bisect $sorted $x]
    if {$last >= 0} { incr length [expr {$sign * (($last + 1) * $x - [lindex $sums $last])}] }
  }
  return $length
}

proc density {x0 y0 x1 y1} {
  set used 0
  set space 0
  set first [lsearch -sorted -integer -bisect $::row_ys [expr {$y0 - $::tallest}]]
  for {set index [expr {max($first, 0)}]} {$index < [llength $::row_ys]} {incr index} {
    set y [lindex $::row_ys $index]
    if {$y >= $y1} break
    set height [expr {min($y + [dict get $::heights $y], $y1) - max($y, $y0)}]
    if {$height <= 0} continue
    if {[info exists ::lefts($y)]} { incr used [expr {$height * ([covered $y $x1] - [covered $y $x0])}] }
    foreach stretch $::free($y) {
      lassign $stretch from to
      set length [expr {min($to, $x1) - max($from, $x0)}]
      if {$length > 0} { incr space [expr {$height * $length}] }
    }
  }
  if {$space <= 0} { return -1 }
  return [expr {double($used) / $space}]
}

dict for {group insts} $anchors {
  set worst {0.0 "" 0 0}
  set over 0
  set total 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set ratio [density [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {$ratio < 0} { give_up "$group: no free area within $reach um of [$inst getName]" }
    set total [expr {$total + $ratio}]
    if {$ratio > $most_density} { incr over }
    if {$ratio > [lindex $worst 0]} { set worst [list $ratio [$inst getName] [um [$box xMin]] [um [$box yMin]]] }
  }
  lassign $worst ratio name x y
  verdict ${group}_density [expr {$ratio <= $most_density}] \
    [format "%.1f%% (at most %.0f%%) at %s (%.1f, %.1f); %d of %d windows over, mean %.1f%%" \
      [expr {100 * $ratio}] [expr {100 * $most_density}] $name $x $y $over [llength $insts] [expr {100 * $total / [llength $insts]}]]
}

if {$failures} {
  puts "eco_room: $failures FAIL"
  exit 1
}
puts "eco_room: all PASS"
