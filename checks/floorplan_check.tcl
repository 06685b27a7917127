# Floorplan and scan targets, held against a placed DEF and the flow settings.
# Run in OpenROAD from the repository root:
#   DEF=build/packetizer/place/packetizer.def START_DEF=build/packetizer/scan/packetizer.def \
#     openroad -exit checks/floorplan_check.tcl
# START_DEF is the layout that placement started from, for the starting
# utilization; without it the cells of DEF count.
# SCAN_STITCHED=1 asks for the eight chains; otherwise the layout must be
# unstitched, with scan_in driving nothing yet.
source flow/settings.tcl
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/place/$design_top.def"}]
set stitched [expr {[info exists ::env(SCAN_STITCHED)] && $::env(SCAN_STITCHED) eq "1"}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {double($value) / $::dbu}] }

set failures 0
proc verdict {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# Sides of the pins, from the port table
set sides {
  west  {csi_*}
  east  {lane0_data* lane1_data* bc_rx_* core_clk bc_clk}
  south {axi_* tun_* cfg_clk core_rst_n cfg_rst_n bc_rst_n scan_en test_mode scan_in* scan_out*}
}

# Outline
# A DEF keeps no core box, so the core is the die less the flow's margin.
set die [$block getDieArea]
set core_width [expr {[um [$die dx]] - 2 * $core_margin}]
set core_height [expr {[um [$die dy]] - 2 * $core_margin}]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
verdict aspect [expr {$aspect <= 1.4 && $max_aspect <= 1.4}] [format "%.3f (at most 1.4; settings %.1f)" $aspect $max_aspect]

# Macros
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set srams [lmap inst $macros { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [list]} }]
set srams [concat {*}$srams]
# Two SRAMs for each stream of the top's STREAMS parameter
set top [open rtl/$design_top.sv]
set streams [expr {[regexp {parameter\s+int\s+STREAMS\s*=\s*(\d+)} [read $top] -> count] ? $count : 0}]
close $top
set wanted [expr {2 * $streams}]
verdict srams [expr {$wanted > 0 && [llength $srams] == $wanted && [llength $macros] == $wanted}] \
  "[llength $srams] SRAMs of [llength $macros] macros ($wanted for STREAMS = $streams)"

set turned [lmap inst $macros { expr {[$inst getOrient] eq "R0" ? [list] : [$inst getName]} }]
verdict orientation [expr {[llength [concat {*}$turned]] == 0}] "all R0[expr {[llength [concat {*}$turned]] ? "; not: [concat {*}$turned]" : ""}]"

# Bank k in row k from the south, low word west, rows on the 6.9 um grid
set rows {}
set misplaced {}
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {(\d+)\D*\.u_sram_(low|high)\.} $name -> bank word]} {
    lappend misplaced "$name (name)"
    continue
  }
  set box [$inst getBBox]
  dict set rows $bank $word [list [um [$box xMin]] [um [$box yMin]] [um [$box yMax]]]
}
set bottoms {}
dict for {bank words} $rows {
  if {![dict exists $words low] || ![dict exists $words high]} {
    lappend misplaced "bank $bank (pair)"
    continue
  }
  lassign [dict get $words low] low_x low_y low_top
  lassign [dict get $words high] high_x high_y high_top
  if {$low_x >= $high_x || abs($low_y - $high_y) > 0.001} { lappend misplaced "bank $bank (low word not west of high)" }
  set offset [expr {$low_top - floor(($low_top - $top_edge_offset + 0.01) / $grid_step) * $grid_step}]
  if {abs($offset - $top_edge_offset) > 0.05} { lappend misplaced [format "bank %d (top edge %.2f above the grid)" $bank $offset] }
  lappend bottoms [list $bank $low_y]
}
set order [lmap pair [lsort -real -index 1 $bottoms] { lindex $pair 0 }]
if {$order ne [lsort -integer $order]} { lappend misplaced "rows out of bank order: $order" }
foreach lower [lrange [lsort -real -index 1 $bottoms] 0 end-1] upper [lrange [lsort -real -index 1 $bottoms] 1 end] {
  set pitch [expr {[lindex $upper 1] - [lindex $lower 1]}]
  set steps [expr {$pitch / $grid_step}]
  if {abs($steps - round($steps)) > 0.001} { lappend misplaced [format "row pitch %.2f is no multiple of %.1f" $pitch $grid_step] }
}
set east_x [lindex [lsort -real [lmap inst $srams { um [[$inst getBBox] xMax] }]] end]
set west_half [expr {$east_x - [um [$die xMin]] - $core_margin < 0.9 * $core_width}]
if {!$west_half} { lappend misplaced "the array leaves no east column" }
verdict array [expr {[llength $misplaced] == 0 && [dict size $rows] == $streams}] [expr {[llength $misplaced] ? [join $misplaced "; "] : "2 columns, [dict size $rows] rows, bank k in row k, low word west, pitch on the grid"}]

# Halos: no cell inside a macro's keep-out
set intruders {}
set keep [expr {round($halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keep}]
  set y0 [expr {[$box yMin] - $keep}]
  set x1 [expr {[$box xMax] + $keep}]
  set y1 [expr {[$box yMax] + $keep}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
      lappend intruders [$cell getName]
    }
  }
}
verdict halos [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $halo um of a macro[expr {[llength $intruders] ? ", such as [lrange $intruders 0 2]" : ""}]"

# Horizontal channels: rows over the SRAM columns only in the read strip
# above each SRAM row, as many as fit whole in the band of the settings
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_bottom [expr {[um [$die yMin]] + $core_margin}]
set core_top [expr {[um [$die yMax]] - $core_margin}]
set array_x0 [expr {[lindex [lsort -real [lmap inst $srams { um [[$inst getBBox] xMin] }]] 0] - $halo}]
set array_x1 [expr {$east_x + $halo}]
set edges [list $core_bottom]
foreach pair [lsort -real -index 1 $bottoms] {
  set bottom [lindex $pair 1]
  set top [dict get $rows [lindex $pair 0] low]
  lappend edges $bottom [lindex $top 2]
}
lappend edges $core_top
set channel_faults {}
set strip_rows {}
foreach {y0 y1} $edges {
  set strip_low [expr {$y0 + $halo}]
  set strip_high [expr {$y0 > $core_bottom ? $strip_low + $read_strip_band : $strip_low}]
  set fit 0
  for {set y [expr {$core_bottom + ceil(($strip_low - $core_bottom) / $row_height - 1e-6) * $row_height}]} {$y + $row_height <= $strip_high + 1e-6} {set y [expr {$y + $row_height}]} { incr fit }
  set found 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y0 [um [$box yMin]]
    set row_y1 [um [$box yMax]]
    if {$row_y1 <= $y0 + 1e-6 || $row_y0 >= $y1 - 1e-6} continue
    set over 0
    foreach inst $srams {
      set macro [$inst getBBox]
      if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax]} { set over 1 }
    }
    if {!$over} continue
    if {$row_y0 >= $strip_low - 1e-6 && $row_y1 <= $strip_high + 1e-6 && [um [$box xMin]] <= $array_x0 && [um [$box xMax]] >= $array_x1} {
      incr found
    } else {
      lappend channel_faults [format "row %s at %.2f um in the channel from %.2f um" [$row getName] $row_y0 $y0]
    }
  }
  if {$found != $fit} { lappend channel_faults [format "%d rows in the strip from %.2f um, %d fit" $found $strip_low $fit] }
  if {$y0 > $core_bottom} { lappend strip_rows $found }
}
verdict channels [expr {[llength $channel_faults] == 0}] [expr {[llength $channel_faults] ? [join [lrange $channel_faults 0 3] "; "] : "rows across the array only in the read strips ([join $strip_rows ", "] rows)"}]

# Starting utilization: cell area of the scan-inserted netlist, as placement
# got it, over the core outside the macros and halos
if {[info exists ::env(START_DEF)]} {
  set cell_area 0.0
  set components [open $::env(START_DEF)]
  set inside 0
  while {[gets $components line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$inside || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} continue
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  close $components
}
set kept_out 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set kept_out [expr {$kept_out + ([um [$box getDX]] + 2 * $halo) * ([um [$box getDY]] + 2 * $halo)}]
}
set utilization [expr {$cell_area / ($core_width * $core_height - $kept_out)}]
# The outline was sized at 48% for the netlist at RTL freeze and is frozen
# since, so the die must be exactly that outline. Later RTL changes move the
# starting utilization, which may only stay at or below 48%, within a point.
set die_ok [expr {abs([um [$die dx]] - $die_width) < 0.005 && abs([um [$die dy]] - $die_height) < 0.005}]
verdict outline $die_ok [format "die %.2f x %.2f um (frozen %.2f x %.2f)" [um [$die dx]] [um [$die dy]] $die_width $die_height]
verdict utilization [expr {$target_utilization == 0.48 && $utilization <= 0.4805 && $utilization >= 0.47}] \
  [format "%.2f%% of the placeable core at the start of placement (47%% to 48%%)" [expr {100 * $utilization}]]

# Pins by edge
set wrong {}
set pin_layers {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {side patterns} $sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $side } }
  }
  set boxes [concat {*}[lmap bpin [$term getBPins] { $bpin getBoxes }]]
  if {![llength $boxes]} {
    lappend wrong "$name (no pin)"
    continue
  }
  set box [lindex $boxes 0]
  dict set pin_layers [[$box getTechLayer] getName] 1
  set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  if {$found ne $wanted} { lappend wrong "$name ($found, not [expr {$wanted eq "" ? "in the port table" : $wanted}])" }
}
verdict pins [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? "[llength $wrong] off their edge, such as [lrange $wrong 0 3]" : "every port on its edge, none north"}]

# Layers: signals and supplies on met1 to met4, nothing on met5
set high_layers {}
foreach layer [dict keys $pin_layers] { if {$layer ni {met1 met2 met3 met4}} { lappend high_layers "pin on $layer" } }
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [expr {[$sbox isVia] ? "" : [[$sbox getTechLayer] getName]}]
      if {$layer ni {"" li1 met1 met2 met3 met4}} { dict set found_high "[$net getName] on $layer" 1 }
    }
  }
}
if {[info exists found_high]} { lappend high_layers {*}[dict keys $found_high] }
set supply_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  foreach bpin [$term getBPins] { foreach box [$bpin getBoxes] { dict set supply_pins [[$box getTechLayer] getName] 1 } }
}
if {[dict keys $supply_pins] ne "met4"} { lappend high_layers "supply pins on [dict keys $supply_pins], not met4 alone" }
if {$signal_layers ne "met1-met4"} { lappend high_layers "settings route signals on $signal_layers" }
verdict layers [expr {[llength $high_layers] == 0}] [expr {[llength $high_layers] ? [join $high_layers "; "] : "signals and supplies on met1 to met4, supply pins on met4"}]

# Scan: every flop a scan flop, and the chains once stitched
set plain {}
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {__s?e?df} $master] && ![regexp {__(sdf|sedf)} $master]} { lappend plain [$inst getName] }
  if {[regexp {__(sdf|sedf)} $master]} { incr scan_flops }
}
verdict scan_flops [expr {[llength $plain] == 0 && $scan_flops > 0}] "$scan_flops scan flops, [llength $plain] plain[expr {[llength $plain] ? ", such as [lrange $plain 0 2]" : ""}]"

# Flops from scan_in[n] to scan_out[n], through SCD pins, lockup latches and
# the buffers between them; -1 where the chain does not arrive. From each net
# the search runs through buffers and inverters only, since a flop's output
# also feeds functional logic.
proc chain_stops {net} {
  set stops {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] { lappend stops [list port [$bterm getName] ""] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend stops [list scan $inst ""]
      } elseif {[regexp {__dl} $master] && $pin eq "D"} {
        lappend stops [list latch $inst ""]
      } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend waiting [$out getNet] }
        }
      }
    }
  }
  return $stops
}

proc chain_length {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  for {set step 0} {$net ne "NULL" && $step < 1000000} {incr step} {
    set stops [chain_stops $net]
    if {[lsearch -exact -index 1 $stops "scan_out\[$index\]"] >= 0} { return $length }
    set next "NULL"
    foreach kind {scan latch} {
      set found [lsearch -inline -index 0 $stops $kind]
      if {$found eq ""} continue
      set inst [lindex $found 1]
      if {$kind eq "scan"} { incr length }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set next [$out getNet] }
      }
      break
    }
    set net $next
  }
  return -1
}

set chains {}
set driving {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![string match scan_in* $name]} continue
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} { lappend driving $name }
  if {$stitched && [regexp {\[(\d+)\]} $name -> index]} {
    set length [chain_length $index]
    if {$length > 0} { lappend chains $length }
  }
}
if {$stitched} {
  set longest [expr {[llength $chains] ? [lindex [lsort -integer $chains] end] : 0}]
  set shortest [expr {[llength $chains] ? [lindex [lsort -integer $chains] 0] : 0}]
  set balanced [expr {$longest > 0 && $shortest >= 0.9 * $longest}]
  verdict scan_chains [expr {[llength $chains] == 8 && $balanced}] "[llength $chains] chains from scan_in to scan_out (8), lengths $shortest to $longest (within 10%)"
} else {
  verdict scan_chains [expr {[llength $driving] == 0}] [expr {[llength $driving] ? "scan_in drives [llength $driving] nets: give SCAN_STITCHED=1" : "not stitched yet: scan_in drives nothing"}]
}

puts [format "%d checks failed" $failures]
if {$failures} { exit 1 }
