# Packetizer sign-off repair: the few misses that the routed ECO stage leaves,
# found on the parasitics that the sign-off extracts and mended in place
#
# The routed ECO stage times its rounds on the router's own extraction,
# which reads more capacitance than the sign-off's (flow/extract.tcl), so its
# last rounds aim at paths that the sign-off does not see short and leave
# some that it does. This stage reads SPEF from OpenROAD's extractor with the
# kit's rules at max and min, as the sign-off extracts, and changes only the
# cells on what still misses there: the tunnel registers' clock delay cells
# take the delay that the port skew limit leaves room for, drivers over the
# slew limit and cells on late paths are sized up, hold ends are padded,
# runs of buffers on late paths are cut, registers that stay short get a
# clock cell, and mirrored and2_0 cells that break npc.2 are turned. The
# changed cells and those within 30 um of them are legalized, the rest are
# locked, and the router routes again what they touch.
source flow/settings.tcl
set out_dir $::env(STAGE_DIR)
foreach name {STAGE_IN SPEF_SLOW SPEF_FAST SLEW_PINS} {
  if {![info exists ::env($name)]} { error "fix: $name is not set" }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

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

# The stage's aims. The timing here equals the sign-off's on the same
# layout (run record 36), so the margins only cover the nets that the stage
# routes again.
set port_skew_aim 0.45
set tunnel_delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
}
set slew_aim 0.70
set slew_buffer_cell sky130_fd_sc_hd__buf_4
set fix_hold_margin 0.03
# The first round aims 0.15 ns of setup past the sign-off's limit, since
# routing its changes again and the cells that give way took 0.07 to 0.2 ns
# back on run 30's layout; a later round aims 0.05 ns, so that it changes
# only what the first round's routing left short (run record 36).
set fix_round [expr {[info exists ::env(FIX_ROUND)] ? $::env(FIX_ROUND) : 1}]
set fix_setup_margin [expr {$fix_round == 1 ? 0.15 : 0.05}]

proc read_extracted {} {
  global scenes
  foreach scene $scenes {
    set corner [lindex [split $scene _] 1]
    read_spef -corner $scene $::env([expr {$corner eq "slow" ? "SPEF_SLOW" : "SPEF_FAST"}])
  }
}
read_extracted

proc figures {label} {
  global out_dir scenes
  set out [open $out_dir/timing.txt a]
  foreach scene $scenes {
    puts $out [format "%s %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $label $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $out
}
file delete $out_dir/timing.txt $out_dir/fix.txt
proc note {text} {
  global out_dir
  set out [open $out_dir/fix.txt a]
  puts $out $text
  close $out
  puts "fix: $text"
}

# OpenROAD's list of pins over the aim (flow/slew_check.tcl), which this
# timer misses on long wires
proc routed_slew_pins {} {
  set file [open $::env(SLEW_PINS)]
  set pins {}
  while {[gets $file line] >= 0} {
    if {[llength $line] != 2} { error "fix: unparsed line in $::env(SLEW_PINS): $line" }
    lappend pins [lindex $line 0]
  }
  close $file
  return $pins
}
# Slew and load violators, with scan_en and test_mode free
# Both modes hold these two ports constant, so the timer leaves their nets
# out of the slew check, while the sign-off still judges them. The case
# analysis is lifted while the report is made.
proc slew_report {limit} {
  global func_sdc shift_sdc
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_max_transition $limit [current_design]
  }
  with_output_to_variable report { report_check_types -max_slew -violators -scenes func_slow -no_line_splits }
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  return $report
}

# With FIX_REPORT_ONLY set the stage only reports, as the check of its own
# result on that result's extraction.
set report_only [expr {[info exists ::env(FIX_REPORT_ONLY)] && $::env(FIX_REPORT_ONLY) ne ""}]
figures [expr {$report_only ? "extracted" : "start"}]
report_checks -path_delay max -scene func_slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $out_dir/setup_start.rpt
report_checks -path_delay min -scene func_fast -group_path_count 10 -endpoint_path_count 1 -digits 3 > $out_dir/hold_start.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 10 -endpoint_path_count 1 -digits 3 > $out_dir/hold_shift_start.rpt
set out [open $out_dir/slew_start.rpt w]
puts $out [slew_report 0.75]
close $out
if {$report_only} {
  set pins [llength [regexp -all -inline {\(VIOLATED\)} [slew_report 0.75]]]
  note "extracted: slew over 0.75 ns at $pins pins in this timer, [llength [routed_slew_pins]] in OpenROAD's"
  exit
}

global_route -start_incremental

# Cells as they stand, to find what the repairs change
set start_masters {}
foreach inst [$block getInsts] { dict set start_masters [$inst getName] [[$inst getMaster] getName] }

# Port register skew at the tunnel's ready registers
# The routed ECO stage gives the two segment_ready registers a delay cell on
# their clocks, so that the tunnel's response inputs meet their budget. With
# the tree of run 30 that put them 0.582 ns after the mean clock arrival of
# core_clk at the slow corner, against the specification's 0.5 ns. Each
# candidate below is tried in their place, and the one with the longest delay
# that keeps both registers within the aim of the mean, at the slow and the
# fast corner, and their clock pins within the clock tree's slew aim at the
# slow corner, stays: a clkbuf_1 met the skew but put 168 ps of slew on one
# clock pin at the typical corner, against 150 (run record 36). The arrival
# of a clock pin is taken midway between its early and late arrival, as the
# port budgets' mean is.
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "fix: no rising core_clk arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}
proc tunnel_offset {} {
  set worst -1.0
  foreach scene {func_slow func_fast} {
    set mean [mean_clock_arrival core_clk $scene]
    foreach pin [get_pins u_tunnel.segment_ready*/CLK] {
      set worst [expr {max($worst, [clock_arrival $pin $scene] - $mean)}]
    }
  }
  return $worst
}
proc tunnel_delay {} {
  global tunnel_delay_cells port_skew_aim clock_slew_aim
  set cells [get_cells -quiet tunnel_clock_delay*]
  if {[llength $cells] != 2} { error "fix: [llength $cells] tunnel clock delay cells, not 2" }
  set start [get_property [lindex $cells 0] ref_name]
  set choice ""
  set best -1.0
  set tried {}
  foreach candidate $tunnel_delay_cells {
    foreach cell $cells { replace_cell [get_full_name $cell] $candidate }
    set offset [tunnel_offset]
    set slew 0.0
    foreach pin [get_pins u_tunnel.segment_ready*/CLK] { set slew [expr {max($slew, [get_property $pin slew_max])}] }
    lappend tried "$candidate [format %.3f $offset] ns, slew [format %.3f $slew] ns"
    if {$offset <= $port_skew_aim && $slew <= $clock_slew_aim && $offset > $best} {
      set choice $candidate
      set best $offset
    }
  }
  if {$choice eq ""} { error "fix: no tunnel delay cell keeps the ready registers within $port_skew_aim ns and their slew within $clock_slew_aim ns ([join $tried {; }])" }
  foreach cell $cells { replace_cell [get_full_name $cell] $choice }
  note "tunnel delay cells $start to $choice, ready registers [format %.3f $best] ns from the mean (tried [join $tried {; }])"
}
tunnel_delay

# Drivers over the slew limit
# Each driver of a pin over the limit, less the margin, is sized up one step
# at a time until its pins are within it, or given one strong buffer beside
# it where it has no larger size (a register or a delay cell).
proc slew_pins {} {
  global slew_aim
  set pins {}
  foreach line [split [slew_report $slew_aim] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} { lappend pins $name }
  }
  return $pins
}
proc slew_driver {name} {
  set block [ord::get_db_block]
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin is_port]} { return "" }
  if {[get_property $pin direction] ne "output"} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $pin] != 1} { return "" }
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { return "" }
  return $inst
}
proc stronger_size {master} {
  global dont_use_cells
  if {![regexp {^(.*_)(\d+)$} $master -> family drive]} { return "" }
  foreach size {2 4 6 8 12 16} {
    if {$size <= $drive} continue
    set candidate $family$size
    if {[get_lib_cells -quiet */$candidate] eq ""} continue
    set banned 0
    foreach pattern $dont_use_cells { if {[string match $pattern $candidate]} { set banned 1 } }
    if {!$banned} { return $candidate }
  }
  return ""
}
# A net whose sinks lie farther than the reach from its driver gets a
# repeater halfway to them, which drives those sinks: the pin of run 31's
# first repair was at the end of a 1.3 mm wire from a buf_8, which no
# driver size mends.
set repeater_reach 400.0
set repeater_cell sky130_fd_sc_hd__buf_8
proc long_net_repeat {driver} {
  global repeater_reach repeater_cell
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
  }
  if {$output eq ""} { return 0 }
  lassign [$driver getLocation] x0 y0
  set far {}
  set sx 0
  set sy 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) <= $repeater_reach * $dbu} continue
    lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    incr sx $x
    incr sy $y
  }
  if {![llength $far]} { return 0 }
  set x [expr {($x0 + $sx / [llength $far]) / 2.0 / $dbu}]
  set y [expr {($y0 + $sy / [llength $far]) / 2.0 / $dbu}]
  set repeater [insert_buffer -buffer_cell $repeater_cell -net [get_nets [[$output getNet] getName]] \
    -load_pins $far -location [list $x $y] -buffer_name slew_repeater -net_name slew_repeater]
  note "slew: [$driver getName] given a repeater [get_full_name $repeater] at ([format %.1f $x], [format %.1f $y]) for [llength $far] sinks over $repeater_reach um away"
  return 1
}
proc slew_repair {} {
  global slew_buffer_cell
  set changed 0
  for {set step 0} {$step < 6} {incr step} {
    set drivers {}
    set names [slew_pins]
    if {$step == 0} {
      set repeated {}
      foreach name [routed_slew_pins] {
        set inst [slew_driver $name]
        if {$inst eq "" || [lsearch -exact $repeated $inst] >= 0} continue
        lappend repeated $inst
        if {[long_net_repeat $inst]} {
          incr changed
        } else {
          lappend names $name
        }
      }
    }
    foreach name $names {
      set inst [slew_driver $name]
      if {$inst ne "" && [lsearch -exact $drivers $inst] < 0} { lappend drivers $inst }
    }
    if {![llength $drivers]} break
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      set stronger [stronger_size $master]
      if {$stronger ne ""} {
        replace_cell [$inst getName] $stronger
        note "slew: [$inst getName] $master to $stronger"
      } elseif {$step == 0} {
        set net ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [[$iterm getNet] getName] }
        }
        if {$net eq ""} continue
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $slew_buffer_cell -net [get_nets $net] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name slew_fix -net_name slew_fix
        note "slew: [$inst getName] ($master) given a $slew_buffer_cell"
      }
      incr changed
    }
  }
  set left [llength [slew_pins]]
  note "slew: $changed changes, $left pins over [format %.3f $::slew_aim] ns left"
}
slew_repair

# Hold
# The router's hold repair, on this stage's parasitics, put in 119 buffers and
# sized 39 cells on run 30's layout and left the one end that missed as it
# was (run record 36). Each end under the margin at the fast corner gets one
# cell in front of its pin instead, the first of the candidates that lifts it
# to the margin while the end keeps its setup margin at the slow corner.
set hold_cells {
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__dlygate4sd1_1
  sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1
}
proc end_slack {pin side scenes} {
  set worst 1e9
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $side -scene $scene -to $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
proc hold_repair {} {
  global hold_cells fix_hold_margin fix_setup_margin
  set ends {}
  foreach scene {func_fast shift_fast} {
    foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 100 -endpoint_path_count 1 -slack_max $fix_hold_margin] {
      set pin [get_full_name [get_property $path endpoint]]
      if {[lsearch -exact $ends $pin] < 0} { lappend ends $pin }
    }
  }
  foreach pin $ends {
    set before [end_slack $pin min {func_fast shift_fast}]
    set cell [get_cells -of_objects [get_pins $pin]]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set buffer [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_fix -net_name hold_fix]
    set name [get_full_name $buffer]
    foreach candidate $hold_cells {
      replace_cell $name $candidate
      set hold [end_slack $pin min {func_fast shift_fast}]
      set setup [end_slack $pin max {func_slow shift_slow}]
      if {$hold >= $fix_hold_margin || $setup < $fix_setup_margin} break
    }
    if {$setup < $fix_setup_margin} {
      # One step back, to the last cell that kept setup
      set at [lsearch -exact $hold_cells $candidate]
      if {$at > 0} { replace_cell $name [lindex $hold_cells [expr {$at - 1}]] }
      set candidate [get_property [get_cells $name] ref_name]
      set hold [end_slack $pin min {func_fast shift_fast}]
    }
    note "hold: $pin [format %.3f $before] to [format %.3f $hold] ns by $name ($candidate)"
  }
}
hold_repair

# Buffer chains on late paths
# The routed ECO stage's slew repair can leave a run of buffers on a long
# net, each driving only the next, placed back and forth across the rows: on
# run 30's layout the stream buffer's head_ready path ran through five in a
# row (wire26312 and four buf_1), which took 2.1 ns. On each path that
# misses the setup margin, such a run of three or more keeps its first and
# its last buffer, the first now driving the wire to the last, and the sizing
# below gives them their strength.
proc is_buffer {name} {
  regexp {__(buf|clkbuf)_[0-9]+$} [get_property [get_cells $name] ref_name]
}
proc load_count {name} {
  set out [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set net [get_nets -quiet -of_objects $out]
  if {$net eq ""} { return 0 }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net]]}]
}
proc chain_cut {} {
  global fix_setup_margin
  set removed {}
  set cuts {}
  foreach path [find_timing_paths -path_delay max -scene func_slow -group_path_count 100 -endpoint_path_count 1 -slack_max $fix_setup_margin] {
    set runs {}
    set run {}
    foreach name [concat [path_drivers $path] {{}}] {
      if {$name ne "" && [is_buffer $name] && [lsearch -exact $removed $name] < 0
          && ([llength $run] == 0 || [load_count [lindex $run end]] == 1)} {
        lappend run $name
        continue
      }
      if {[llength $run] >= 3} { lappend runs $run }
      set run {}
      if {$name ne "" && [is_buffer $name] && [lsearch -exact $removed $name] < 0} { set run [list $name] }
    }
    set end [get_full_name [get_property $path endpoint]]
    foreach run $runs {
      set middle [lrange $run 1 end-1]
      lappend removed {*}$middle
      lappend cuts [list $end $run]
    }
  }
  # Paths found before any cut, since a cut deletes pins that they hold
  foreach cut $cuts {
    lassign $cut end run
    set middle [lrange $run 1 end-1]
    remove_buffers {*}$middle
    note "setup: $end, buffers [join $middle {, }] taken out between [lindex $run 0] and [lindex $run end]"
  }
  return [llength $removed]
}

# Setup, by sizing the cells on each late path
# The router's setup repair with sizes alone took back every step on run 30's
# layout (run record 36). Here each end under the margin at the slow corner
# is taken in turn: every cell that drives a pin of its worst path is tried one
# and two sizes up, and the one trial that gains the end most stays, if it
# gains at least 5 ps and the design's worst slack and total negative slack do
# not get worse. The end is taken again until it meets the margin or no
# trial gains.
proc path_drivers {path} {
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[lsearch -exact $drivers $name] >= 0} continue
    if {[get_property $cell is_sequential] || [get_property $cell is_macro]} continue
    lappend drivers $name
  }
  return $drivers
}
proc larger_sizes {master} {
  global dont_use_cells
  if {![regexp {^(.*_)(\d+)$} $master -> family drive]} { return {} }
  set found {}
  foreach size {1 2 4 6 8 12 16} {
    if {$size <= $drive} continue
    set candidate $family$size
    if {[get_lib_cells -quiet */$candidate] eq ""} continue
    set banned 0
    foreach pattern $dont_use_cells { if {[string match $pattern $candidate]} { set banned 1 } }
    if {!$banned} { lappend found $candidate }
    if {[llength $found] == 2} break
  }
  return $found
}
proc setup_sizing {} {
  global fix_setup_margin
  set sized 0
  for {set round 0} {$round < 40} {incr round} {
    set paths [find_timing_paths -path_delay max -scene func_slow -group_path_count 100 -endpoint_path_count 1 -slack_max $fix_setup_margin]
    set gained 0
    foreach path $paths {
      set end [get_full_name [get_property $path endpoint]]
      set slack [end_slack $end max func_slow]
      if {$slack >= $fix_setup_margin} continue
      set wns [worst_slack -max -scene func_slow]
      set tns [total_negative_slack -max -scene func_slow]
      set best ""
      set best_gain 0.005
      foreach name [path_drivers [lindex [find_timing_paths -path_delay max -scene func_slow -to $end] 0]] {
        set master [get_property [get_cells $name] ref_name]
        foreach candidate [larger_sizes $master] {
          replace_cell $name $candidate
          set gain [expr {[end_slack $end max func_slow] - $slack}]
          if {$gain > $best_gain && [worst_slack -max -scene func_slow] >= min($wns, $slack + $gain) - 1e-4
              && [total_negative_slack -max -scene func_slow] >= $tns - 1e-4} {
            set best [list $name $master $candidate]
            set best_gain $gain
          }
          replace_cell $name $master
        }
      }
      if {$best eq ""} continue
      lassign $best name master candidate
      replace_cell $name $candidate
      note "setup: $end [format %.3f $slack] ns, $name $master to $candidate, gains [format %.3f $best_gain] ns"
      incr sized
      set gained 1
    }
    if {!$gained} break
  }
  set left [llength [find_timing_paths -path_delay max -scene func_slow -group_path_count 100 -endpoint_path_count 1 -slack_max $fix_setup_margin]]
  note "setup: $sized cells sized, $left ends under [format %.3f $fix_setup_margin] ns left, worst [format %.3f [worst_slack -max -scene func_slow]] ns"
}
chain_cut
setup_sizing
# Useful skew at registers that sizing leaves short
# The stream buffers' head_ready paths run about 40 cells of small gates,
# and sizing stopped 0.1 ns short of the margin on run 30's layout (run
# record 36). A register still under the margin gets one cell in front of
# its clock pin, the first of the candidates, in order of delay, that lifts
# it to the margin while the paths that it starts keep the margin, the ends
# at it keep the hold margin at the fast corner and its clock pin keeps the
# tree's slew aim. Where none does, the one that gains most within those
# bounds stays, and where none gains, the cell is taken out again.
set skew_cells {
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__clkdlybuf4s15_1
}
proc from_slack {cell} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -scene func_slow -from $cell -endpoint_path_count 1 -group_path_count 10] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc register_skew {} {
  global skew_cells fix_setup_margin fix_hold_margin clock_slew_aim
  set block [ord::get_db_block]
  set ends {}
  foreach path [find_timing_paths -path_delay max -scene func_slow -group_path_count 100 -endpoint_path_count 1 -slack_max $fix_setup_margin] {
    set pin [get_property $path endpoint]
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential] || [get_property $cell is_macro]} continue
    lappend ends [list [get_full_name $pin] [get_full_name $cell]]
  }
  foreach item $ends {
    lassign $item pin name
    set cell [get_cells $name]
    set clock_pin [get_full_name [get_pins -of_objects $cell -filter "is_clock"]]
    set setup0 [end_slack $pin max func_slow]
    set data_pins [get_pins -of_objects $cell -filter "direction == input"]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set buffer [insert_buffer -buffer_cell [lindex $skew_cells 0] -load_pins [list $clock_pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name skew_fix -net_name skew_fix]
    set buffer_name [get_full_name $buffer]
    set best ""
    set best_setup $setup0
    set met ""
    foreach candidate $skew_cells {
      replace_cell $buffer_name $candidate
      set setup [end_slack $pin max func_slow]
      set after [from_slack $cell]
      set hold 1e9
      foreach data $data_pins { set hold [expr {min($hold, [end_slack [get_full_name $data] min {func_fast shift_fast}])}] }
      set slew [get_property [get_pins $clock_pin] slew_max]
      if {$after < $fix_setup_margin || $hold < $fix_hold_margin || $slew > $clock_slew_aim} continue
      if {$setup > $best_setup} {
        set best $candidate
        set best_setup $setup
      }
      if {$setup >= $fix_setup_margin} { set met $candidate; break }
    }
    if {$met ne ""} { set best $met }
    if {$best eq ""} {
      # Taken out again: the clock pin goes back to the buffer's input net.
      set inst [$block findInst $buffer_name]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      set iterm [[$block findInst $name] findITerm CLK]
      $iterm disconnect
      $iterm connect $input
      odb::dbInst_destroy $inst
      if {![llength [$output getITerms]]} { odb::dbNet_destroy $output }
      note "skew: $name [format %.3f $setup0] ns, no cell gains within the bounds"
      continue
    }
    replace_cell $buffer_name $best
    note "skew: $name [format %.3f $setup0] to [format %.3f [end_slack $pin max func_slow]] ns by $buffer_name ($best)"
  }
}
register_skew
report_checks -path_delay max -scene func_slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $out_dir/setup_repaired.rpt
figures repaired

# npc.2 beside mirrored and2_0 cells
# and2_0's nitride poly cut lies at its left edge as drawn, and the placement
# stages keep a free site on that side (flow/padding.tcl). Where the
# legalizer mirrors the cell (FN or S), the cut faces right: run 30's three
# npc.2 markers were each where a cell abutted the right edge of a mirrored
# and2_0 (run record 36). Padding both sides in every stage put the layout
# 1.112 ns short at the gate to detailed routing, so in this stage alone
# each such and2_0 gets a free site at its right. Of run 30's 46 mirrored and2_0
# with a cell at that edge, the three markers were where the cell was an
# o21ai_0 or a buf_1, as run 16's were at an o21ai, buf_1 or clkbuf_1 (run
# record 16), so only those neighbours count.
set npc_neighbours {sky130_fd_sc_hd__o21ai_* sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
proc npc_abutments {} {
  global left_padded_cells npc_neighbours
  set block [ord::get_db_block]
  set left_edges {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set master [[$inst getMaster] getName]
    set listed 0
    foreach pattern $npc_neighbours { if {[string match $pattern $master]} { set listed 1 } }
    if {!$listed} continue
    set box [$inst getBBox]
    dict set left_edges "[$box yMin] [$box xMin]" 1
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $left_padded_cells} continue
    if {[$inst getOrient] ni {MY R180}} continue
    set box [$inst getBBox]
    if {[dict exists $left_edges "[$box yMin] [$box xMax]"]} { lappend found $inst }
  }
  return $found
}
# Each such cell is turned back to its row's own orientation, the mirror
# image of where it stands, which puts the cut at its left edge again, where
# the placement stages' padding keeps a site free. Sliding a cell by a site
# found no free site beside two of run 30's three (run record 36). A cell
# turned is routed again with the changed cells.
proc npc_turn {abutted} {
  foreach inst $abutted {
    set orient [$inst getOrient]
    set upright [dict get {MY R0 R180 MX} $orient]
    # The origin stays where it was, so the cell is moved back onto its
    # own sites.
    set before [$inst getBBox]
    set x0 [$before xMin]
    set y0 [$before yMin]
    $inst setOrient $upright
    set after [$inst getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
    note "npc.2: [$inst getName] turned from $orient to $upright"
  }
}
set abutted [npc_abutments]
note "npc.2: [llength $abutted] mirrored and2_0 with a listed cell at the right edge[expr {[llength $abutted] ? ": [join [lmap inst $abutted { $inst getName }] {, }]" : ""}]"

# What changed, legalized with every other cell locked
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
# New cells go first, each to the nearest free sites with every other cell
# locked, so that they push no cell aside: legalized with the cells around
# them, a repeater put into a full stretch of rows pushed a neighbour 282 um
# away, whose own wire then broke the slew limit (run record 36).
set new_cells {}
foreach inst $changed {
  if {![dict exists $start_masters [$inst getName]]} { lappend new_cells $inst }
}
if {[llength $new_cells]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $new_cells $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# A changed cell that has grown finds no room among locked neighbours in
# the crowded rows, where many stretches of 20 um hold no free site, and was
# put 358 um away (run record 36). The cells within the reach of a changed
# one may give way too, and antenna diodes stay beside the pins that they
# guard. With a reach of 12 um the legalizer still pushed six cells over 12
# rows, one by 385 um; with 30 um the farthest move was 27 um.
set neighbour_reach 30.0
set antenna_diode_cell sky130_fd_sc_hd__diode_2
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($neighbour_reach * $dbu)}]
set windows {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set locked {}
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set near 0
  if {[[$inst getMaster] getName] ne $antenna_diode_cell} {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { set near 1; break }
    }
  }
  if {$near} {
    dict set before [$inst getName] [$inst getLocation]
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
npc_turn [npc_abutments]
check_placement
set farthest 0.0
set moved 0
dict for {name location} $before {
  set inst [$block findInst $name]
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  if {$distance > 0} { incr moved }
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_cell "$name ([[$inst getMaster] getName])"
  }
}
note "npc.2: [llength [npc_abutments]] mirrored and2_0 with a listed cell at the right edge after legalizing"
note "[llength $changed] cells changed or added, [dict size $before] free to move, $moved moved, [format %.2f $farthest] um at most[expr {$farthest > 0 ? " ($farthest_cell)" : ""}]"

global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $out_dir/drc.rpt -verbose 1
global_connect

# Figures on the router's own extraction, which reads more capacitance than
# the sign-off's; the sign-off's own run judges the result. The estimates'
# set_layer_rc wrote its own values over the layers' resistance in the
# database, from which extraction takes a via's resistance, so the technology
# LEF's values go back first, and into the database that this stage writes.
proc lef_resistance {lef} {
  set file [open $lef]
  set found {}
  set layer ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
    if {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  close $file
  return $found
}
dict for {name ohms} [lef_resistance $tech_lef] { [[ord::get_db_tech] findLayer $name] setResistance $ohms }
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach corner {slow fast} rc {max min} {
  extract_parasitics -ext_model_file $rules.$rc.calibre -allow_connection_faults
  write_spef $out_dir/$corner.spef
}
foreach scene $scenes {
  read_spef -corner $scene $out_dir/[lindex [split $scene _] 1].spef
}
figures routed
drt::check_drc -output_file $out_dir/drc_fixed.rpt
set markers 0
set report [open $out_dir/drc_fixed.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $report
note "router markers $markers, antenna violations [check_antennas]"
report_checks -path_delay max -scene func_slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -scene func_fast -group_path_count 5 -digits 3 > $out_dir/hold.rpt
report_design_area

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
