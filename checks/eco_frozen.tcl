# ECO frozen layout: die, macros (name, place, orientation) and power grid (special wires and vias) as at the start
#
# tclsh checks/eco_frozen.tcl START.def FINAL.def
#
# Seen to fail on bad input (run record "ECO machinery on a scratch change",
# section "Checks on bad input"): a copy of the final DEF
# with one SRAM moved by one database unit, one with a VPWR strap removed, and
# a missing DEF.
source [file join [file dirname [info script]] eco_def.tcl]

lassign $argv start_def final_def
set faults {}
if {[catch {
  set start [def_components $start_def]
  set final [def_components $final_def]
  set start_nets [def_special_nets $start_def]
  set final_nets [def_special_nets $final_def]
  set start_die [def_line $start_def {^DIEAREA}]
  set final_die [def_line $final_def {^DIEAREA}]
} message]} {
  puts "FAIL: eco frozen: $message"
  exit 1
}

# Die
if {$start_die ne $final_die} { lappend faults "die $start_die became $final_die" }

# Macros: every component that is not a standard cell
set macros 0
dict for {name entry} $start {
  if {[string match sky130_fd_sc_* [lindex $entry 0]]} continue
  incr macros
  if {![dict exists $final $name]} {
    lappend faults "macro $name is gone"
  } elseif {[dict get $final $name] ne $entry} {
    lappend faults "macro $name was $entry, is [dict get $final $name]"
  }
}
dict for {name entry} $final {
  if {![string match sky130_fd_sc_* [lindex $entry 0]] && ![dict exists $start $name]} {
    lappend faults "macro $name is new"
  }
}
if {$macros == 0} { lappend faults "the start has no macro, so the start DEF is not the block's" }

# Power grid
set shapes 0
dict for {net wires} $start_nets {
  incr shapes [llength $wires]
  if {![dict exists $final_nets $net]} {
    lappend faults "special net $net is gone"
    continue
  }
  set now [dict get $final_nets $net]
  if {$now ne $wires} {
    set lost 0
    set gained 0
    foreach wire $wires { if {[lsearch -exact -sorted $now $wire] < 0} { incr lost } }
    foreach wire $now { if {[lsearch -exact -sorted $wires $wire] < 0} { incr gained } }
    lappend faults "special net $net lost $lost and gained $gained wires or vias"
  }
}
dict for {net wires} $final_nets {
  if {![dict exists $start_nets $net]} { lappend faults "special net $net is new" }
}

set summary "$macros macros, [dict size $start_nets] special nets with $shapes wires and vias"
if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] { puts "eco frozen: $fault" }
  puts "FAIL: eco frozen: [llength $faults] differences in $summary"
  exit 1
}
puts "ok: eco frozen: $summary unchanged"
