# ECO legalizer displacement: every start cell moves at most LIMIT_UM, at most MOST_MOVED move, at most MOST_ADDED are new
#
# tclsh checks/eco_displacement.tcl START.def FINAL.def [LIMIT_UM] [MOST_MOVED] [MOST_ADDED]
#
# Seen to fail on bad input (run record "ECO machinery on a scratch change",
# section "Checks on bad input"): a copy of the final DEF
# with one cell shifted by 12 um, a missing DEF, a DEF cut off inside its
# COMPONENTS section, and ECO 1's DEF held to 10 new cells.
source [file join [file dirname [info script]] eco_def.tcl]

lassign $argv start_def final_def limit most most_added
if {$limit eq ""} { set limit 10.0 }
if {$most eq ""} { set most 200 }
if {$most_added eq ""} { set most_added 150 }

if {[catch {
  set start [def_components $start_def]
  set final [def_components $final_def]
  set units [lindex [def_line $final_def {^UNITS DISTANCE MICRONS}] 3]
} message]} {
  puts "FAIL: eco displacement: $message"
  exit 1
}

# Fill is placed again after every ECO, so it is left out.
set moved {}
set removed 0
set resized 0
set largest 0.0
dict for {name entry} $start {
  lassign $entry master status x y
  if {[fill_master $master]} continue
  if {![dict exists $final $name]} {
    incr removed
    continue
  }
  lassign [dict get $final $name] now_master now_status now_x now_y
  if {$now_master ne $master} { incr resized }
  set gap [expr {hypot($now_x - $x, $now_y - $y) / double($units)}]
  if {$gap > 0.0} {
    lappend moved [list $name $gap]
    set largest [expr {max($largest, $gap)}]
  }
}
set added 0
dict for {name entry} $final {
  if {![dict exists $start $name] && ![fill_master [lindex $entry 0]]} { incr added }
}

set moved [lsort -real -decreasing -index 1 $moved]
foreach entry [lrange $moved 0 4] {
  puts [format "eco displacement: %-60s %.2f um" [lindex $entry 0] [lindex $entry 1]]
}
set summary [format "cells_added %d cells_removed %d cells_resized %d cells_moved %d largest_displacement_um %.2f (limits %s um, %s moved, %s added)" \
  $added $removed $resized [llength $moved] $largest $limit $most $most_added]
if {$largest > $limit || [llength $moved] > $most || $added > $most_added} {
  puts "FAIL: eco displacement: $summary"
  exit 1
}
puts "ok: eco displacement: $summary"
