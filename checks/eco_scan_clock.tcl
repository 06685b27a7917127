# ECO clock leaves and scan chains of the new flops, on the ECO's database
#
# FINAL=eco.odb START_DEF=start.def ADDED=added.txt, run in the layout tool.
# Each new flop's clock pin is on a clock leaf net of the start that still
# clocks start flops of the same clock source, each new flop sits in a scan
# chain next to a flop of its own clock source and edge, every scan flop is in
# exactly one chain, and the chains are within 10% of each other in length.
# A new flop whose clock gate has a room kept beside it (the block property
# eco_gate_room, which the ECO database keeps from its start) stands in that
# room, whole, in the room's row.
#
# Seen to fail on bad input (run record "ECO machinery on a scratch change",
# section "Checks on bad input"): a copy of the ECO
# database with the new flop on the cfg_clk port net, one with the new flop
# taken out of its chain, and a missing database; and a copy of ECO 2's
# database with drop_crc moved 20 um west, out of its room (run record
# "Where the scheduler's setup slack goes", section "Checks on bad input").
source flow/settings.tcl

proc fail {message} {
  puts "FAIL: eco scan and clock: $message"
  exit 1
}

foreach name {FINAL START_DEF ADDED} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} { fail "cannot read $name" }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {[catch {read_db $::env(FINAL)} message]} { fail $message }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(FINAL)" }

# Net names of the start
set start_nets {}
set file [open $::env(START_DEF)]
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS\s+\d+} $line]} { set inside 1; continue }
  if {$inside && [string match "END NETS*" $line]} { set inside 2; break }
  if {$inside && [regexp {^\s*-\s+(\S+)} $line -> name]} { dict set start_nets $name 1 }
}
close $file
if {$inside != 2 || [dict size $start_nets] == 0} { fail "no NETS section in $::env(START_DEF)" }

set added {}
set file [open $::env(ADDED)]
while {[gets $file line] >= 0} {
  if {[string trim $line] ne ""} { dict set added [string trim $line] 1 }
}
close $file

# Clock source and inversions of a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
  set inversions [expr {[[$iterm getMTerm] getName] eq "CLK_N" || [[$iterm getMTerm] getName] eq "GATE_N"}]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "[$bterm getName]/[expr {$inversions % 2 ? "fall" : "rise"}]" }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlybuf4s\d+)_} $master -> clock kind]} {
      if {$kind eq "inv"} { incr inversions }
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc plain {name} { string map {\\ ""} $name }

# Chains, traced from each scan input through buffers and lockup latches
proc chain_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend sinks $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
        lappend sinks $iterm
      } elseif {[regexp {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $sinks
}

set chains {}
set faults {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set ended 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      lappend faults "chain $chain branches or stops after [llength $members] flops ([llength $sinks] scan pins on [plain [$net getName]])"
      break
    }
    set sink [lindex $sinks 0]
    if {[catch {$sink getInst}]} {
      if {[$sink getName] ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends on [$sink getName]" }
      set ended 1
      break
    }
    set inst [$sink getInst]
    if {[[$sink getMTerm] getName] eq "SCD"} {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL"} { set clock [$inst findITerm CLK_N] }
      lappend members [list [plain [$inst getName]] [clock_source $clock]]
    } else {
      lappend members [list [plain [$inst getName]] lockup]
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {!$ended} { lappend faults "chain $chain does not reach scan_out\[$chain\]" }
  lappend chains $members
}
if {![llength $chains]} { fail "no scan_in port, so no chain" }

set position {}
set lengths {}
set index 0
foreach members $chains {
  set flops 0
  set order 0
  foreach member $members {
    if {[lindex $member 1] ne "lockup"} {
      if {[dict exists $position [lindex $member 0]]} { lappend faults "[lindex $member 0] is in two chains" }
      dict set position [lindex $member 0] [list $index $order]
      incr flops
    }
    incr order
  }
  lappend lengths $flops
  incr index
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    incr scan_flops
    if {![dict exists $position [plain [$inst getName]]]} { lappend faults "[plain [$inst getName]] is in no chain" }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
if {$spread > 10.0} { lappend faults [format "chains of %d to %d flops differ by %.1f%%" $shortest $longest $spread] }

# New flops
set new_flops 0
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { lappend faults "new cell $name is not in the database"; continue }
  if {![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
  incr new_flops
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL"} { lappend faults "$name has no clock"; continue }
  set source [clock_source $clock]
  if {$source eq ""} { lappend faults "the clock of $name comes from no port" }
  if {![dict exists $start_nets [$net getName]]} { lappend faults "$name is clocked by [plain [$net getName]], which the start lacks" }
  if {[llength [$net getBTerms]]} { lappend faults "$name is clocked straight from a port" }
  set siblings 0
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![$iterm isInputSignal] || [dict exists $added [plain [$other getName]]]} continue
    if {[regexp {__s?e?df} [[$other getMaster] getName]] && [clock_source $iterm] eq $source} { incr siblings }
  }
  if {!$siblings} { lappend faults "[plain [$net getName]] clocks no start flop of $name's source $source" }
  if {![dict exists $position $name]} {
    lappend faults "$name is in no scan chain"
    continue
  }
  lassign [dict get $position $name] chain order
  set members [lindex $chains $chain]
  set neighbours 0
  foreach offset {-1 1} {
    set neighbour [lindex $members [expr {$order + $offset}]]
    if {$neighbour ne "" && [lindex $neighbour 1] eq $source} { incr neighbours }
  }
  if {!$neighbours} { lappend faults "$name ($source) has no neighbour of its clock in chain $chain" }
  puts "eco scan and clock: $name clock [plain [$net getName]] ($source), chain $chain position $order"
}

# New flops on a gate with a room
set room_property [odb::dbStringProperty_find $block eco_gate_room]
if {$room_property eq "NULL"} { fail "$::env(FINAL) names no rooms beside clock gates (eco_gate_room)" }
set room_flops 0
set dbu [$block getDbUnitsPerMicron]
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set gate [[$driver getInst] getName]
  foreach room [$room_property getValue] {
    lassign $room owner x0 y0 x1 y1
    if {$owner ne $gate} continue
    incr room_flops
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] != $y0} {
      lappend faults [format "%s on %s stands at (%.2f, %.2f) um, outside the room at (%.2f, %.2f) to (%.2f, %.2f) um" $name [plain $gate] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    } else {
      puts "eco scan and clock: $name stands in the room beside [plain $gate]"
    }
  }
}

set summary [format "%d new flops, %d on gates with a room, %d chains of %d to %d flops (%.1f%%), %d scan flops" \
  $new_flops $room_flops [llength $chains] $shortest $longest $spread $scan_flops]
if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] { puts "eco scan and clock: $fault" }
  fail "[llength $faults] faults; $summary"
}
puts "ok: eco scan and clock: $summary"
