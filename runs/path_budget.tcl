# Setup budget of chosen paths on one layout: clock latencies at the launch
# and capture pins, clock reconvergence pessimism, uncertainty, setup time,
# data delay, the load that the path's gates drive, and the slack.
#
#   DEF=layout.def PARASITICS=file.spef|placement PATHS=paths.txt \
#     [PINS_OUT=pins.txt | PINS_IN=pins.txt] [DERATE=off] \
#     openroad -no_splash -exit runs/path_budget.tcl
#
# PATHS holds one path a line: its launch clock pin and its data pin
# (lines that start with # are comments). With
# PINS_OUT the script writes the output pins of each reported path, one
# path a line; with PINS_IN it times each path through those pins, so that
# the same gates are compared on another layout stage or with other
# parasitics. DERATE=off sets the late and early derates to 1 after the
# SDC, to show what the specification's OCV derate costs. Timing is the
# functional mode at the slow corner, as the ECO room check reads it.
# Every path must be found; a path that is missing stops the script.
source flow/settings.tcl

proc fail {reason} {
  puts "path_budget: FAIL: $reason"
  exit 2
}
foreach name {DEF PARASITICS PATHS} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set def_file $::env(DEF)
set layout_dir [file dirname [file dirname $def_file]]
foreach file [list $def_file $::env(PATHS) $layout_dir/views/$sram_master.lef $layout_dir/views/${sram_master}_TT_1p8V_25C.lib] {
  if {![file exists $file]} { fail "$file is missing" }
}
set_thread_count 4
read_lef $tech_lef
read_lef $cell_lef
read_lef $layout_dir/views/$sram_master.lef
read_liberty $slow_lib
read_liberty $layout_dir/views/${sram_master}_TT_1p8V_25C.lib
read_def $def_file
set ::clock_tree_built 1
if {$::env(PARASITICS) eq "placement"} {
  source $rc_file
  read_sdc $func_sdc
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  if {![file exists $::env(PARASITICS)]} { fail "$::env(PARASITICS) is missing" }
  read_sdc $func_sdc
  read_spef $::env(PARASITICS)
  set parasitics "SPEF $::env(PARASITICS)"
}
if {[info exists ::env(DERATE)] && $::env(DERATE) eq "off"} {
  foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} { set_timing_derate $side $kind 1.0 }
  }
  set parasitics "$parasitics, derates set to 1"
}
puts "layout: $def_file"
puts "timing: func mode, slow corner, parasitics $parasitics"

set handle [open $::env(PATHS)]
# Lines that start with # are comments in both files.
proc lines_of {text} {
  lmap line [split $text \n] { expr {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#" ? [continue] : $line} }
}
set paths [lines_of [read $handle]]
close $handle
set through_lists {}
if {[info exists ::env(PINS_IN)]} {
  set handle [open $::env(PINS_IN)]
  set through_lists [lines_of [read $handle]]
  close $handle
  if {[llength $through_lists] != [llength $paths]} { fail "$::env(PINS_IN) has [llength $through_lists] lines for [llength $paths] paths" }
}
set pins_out {}

# A report row: the numbers before the edge mark are fanout, load, slew,
# delay and time on a gate's output (five), slew, delay and time on an input
# pin (three), or delay and time on a clock edge (two).
proc rows {report} {
  set found {}
  foreach line [split $report \n] {
    if {![regexp {^\s*([-\d. ]+?)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$} $line -> numbers edge pin cell]} continue
    set values [regexp -all -inline {\S+} $numbers]
    lappend found [list $pin [llength $values] $values]
  }
  return $found
}
# The delay column of the last line with this label
proc figure {report label} {
  set found [regexp -all -inline -line "^\\s*(-?\[\\d.\]+)\\s+-?\[\\d.\]+\\s+$label" $report]
  if {![llength $found]} { fail "no '$label' line in the report" }
  return [lindex $found end]
}
proc slack {report} {
  if {![regexp -line {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $report -> value]} { fail "no slack line in the report" }
  return $value
}

puts [format "%-6s %7s %7s %7s %7s %7s %7s %7s %7s %7s" path stages launch capture crpr uncert setup data load slack]
set index 0
foreach path $paths {
  lassign $path from to
  set through {}
  if {[llength $through_lists]} {
    foreach pin [lindex $through_lists $index] { lappend through -through [get_pins $pin] }
  }
  sta::redirect_string_begin
  report_checks -from [get_pins $from] {*}$through -to [get_pins $to] -path_delay max \
    -format full_clock_expanded -fields {cap slew fanout} -digits 3
  set report [sta::redirect_string_end]
  if {![string match "*slack*" $report]} { fail "no path from $from to $to" }
  set period [figure $report "clock core_clk \\(rise edge\\)"]
  set rows [rows $report]
  set start [lsearch -exact -index 0 $rows $from]
  set end [lsearch -exact -index 0 $rows $to]
  if {$start < 0 || $end < $start} { fail "cannot find $from and $to in the report" }
  set launch [lindex $rows $start 2 end]
  set data [expr {[lindex $rows $end 2 end] - $launch}]
  set capture [expr {[lindex $rows end 2 end] - $period}]
  set stages 0
  set load 0.0
  set outputs {}
  foreach row [lrange $rows [expr {$start + 1}] [expr {$end - 1}]] {
    lassign $row pin count values
    if {$count == 5} {
      incr stages
      set load [expr {$load + [lindex $values 1]}]
    }
    lappend outputs $pin
  }
  lappend pins_out [join [lrange $outputs 1 end]]
  incr index
  puts [format "%-6s %7d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" "#$index" $stages $launch $capture \
    [figure $report "clock reconvergence pessimism"] [figure $report "clock uncertainty"] \
    [figure $report "library setup time"] $data $load [slack $report]]
  puts "       $from -> $to"
}
if {[info exists ::env(PINS_OUT)]} {
  set handle [open $::env(PINS_OUT) w]
  puts $handle "# Generated by runs/path_budget.tcl from $def_file, parasitics $parasitics:"
  puts $handle "# the output pins of each path of $::env(PATHS), one path a line."
  puts $handle [join $pins_out \n]
  close $handle
}
