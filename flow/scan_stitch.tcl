# Scan chain stitch: works on the loaded design, or reads $env(SCAN_DB_IN) and writes $env(SCAN_DB_OUT); chain list to $env(SCAN_CHAINS), netlist to $env(SCAN_NETLIST) if set

# Design
# Liberty comes first, so that the cells link to their timing views.
if {[ord::get_db_block] eq "NULL"} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  set scan_input $::env(SCAN_DB_IN)
  if {[file extension $scan_input] eq ".def"} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
      read_lef $lef
    }
    read_def $scan_input
  } else {
    read_db $scan_input
  }
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_chain_count 8

# Buffers and inverters by their Liberty function
set scan_repeaters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set cell [get_lib_cells -quiet */[$master getName]]
    if {[llength $cell] == 0} {
      continue
    }
    set cell [lindex $cell 0]
    if {[get_property $cell is_inverter]} {
      dict set scan_repeaters [$master getName] 1
    } elseif {[get_property $cell is_buffer]} {
      dict set scan_repeaters [$master getName] 0
    }
  }
}

# Clock root and inversions, through buffers, inverters and clock gates
proc scan_clock_root {iterm repeaters} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[dict exists $repeaters $master]} {
      set inversions [expr {$inversions + [dict get $repeaters $master]}]
      set net "NULL"
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    } else {
      error "scan: clock of [[$iterm getInst] getName] comes from $master [$inst getName]"
    }
  }
  error "scan: clock of [[$iterm getInst] getName] reaches no port"
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of items {id x y}: bands about pitch high, alternate bands run back
proc scan_serpentine {items pitch} {
  if {[llength $items] == 0} {
    return {}
  }
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set y0 [lindex $ys 0]
  set pitch [expr {max(1, int($pitch))}]
  set keyed {}
  foreach item $items {
    lassign $item id x y
    set band [expr {($y - $y0) / $pitch}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $id]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc scan_pitch {items spread} {
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
  return [expr {sqrt($spread * $area / [llength $items])}]
}

# Scan flops, their domain and launching edge
set scan_flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] < $scan_chain_count} {
  error "scan: [llength $scan_flops] scan flops, fewer than the chains"
}
set segments {}
foreach inst $scan_flops {
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  lassign [scan_clock_root $clock_pin $scan_repeaters] root inversions
  set edge [expr {($falling + $inversions) % 2 ? "fall" : "rise"}]
  set flop($inst,domain) $root
  set flop($inst,edge) $edge
  set flop($inst,clock_net) [$clock_pin getNet]
  set flop($inst,inverted) [expr {$inversions % 2}]
  lassign [scan_center $inst] x y
  dict lappend segments "$edge $root" [list $inst $x $y]
}

# Falling-edge segments go first, so that no rising-edge flop feeds a falling-edge one in the same pulse
set order {}
foreach edge {fall rise} {
  set sizes {}
  dict for {key items} $segments {
    if {[lindex $key 0] eq $edge} {
      lappend sizes [list $key [llength $items]]
    }
  }
  foreach entry [lsort -integer -index 1 $sizes] {
    set items [dict get $segments [lindex $entry 0]]
    lappend order {*}[scan_serpentine $items [scan_pitch $items 3.0]]
  }
}

# Cut into equal chains
set total [llength $order]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $total / $scan_chain_count}]
  set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
  set chains($chain) [lrange $order $first $last]
}

# A synchronizer's first stage must feed only its second stage, so it never ends a chain or a segment
set sync_first {(^|[./])stage1(\\?\[|\$|$)}
set scan_sync_moves 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members $chains($chain)
  set count [llength $members]
  for {set position 0} {$position < $count} {incr position} {
    set inst [lindex $members $position]
    set next [lindex $members [expr {$position + 1}]]
    if {$next ne "" && $flop($inst,domain) eq $flop($next,domain)} {
      continue
    }
    if {![regexp $sync_first [$inst getName]]} {
      continue
    }
    set swapped 0
    for {set other [expr {$position - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $members $other]
      if {$flop($candidate,domain) ne $flop($inst,domain) || $flop($candidate,edge) ne $flop($inst,edge)} {
        break
      }
      if {![regexp $sync_first [$candidate getName]]} {
        lset members $other $inst
        lset members $position $candidate
        set swapped 1
        incr scan_sync_moves
        break
      }
    }
    if {!$swapped} {
      error "scan: chain $chain would end a segment on synchronizer stage [$inst getName]"
    }
  }
  set chains($chain) $members
}

# Nets that drive scan data
proc scan_q_net {block inst name} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $q connect $net
  }
  return $net
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Old tie nets, freed for rewiring and cleaned up once nothing reads them
set released {}
foreach inst $scan_flops {
  foreach pin {SCD SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      dict set released [$net getName] 1
    }
  }
}

# Stitch, with a lockup latch at each change of clock
set scan_lockups 0
set chain_lines {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }
  set data [$scan_in getNet]
  if {$data eq "NULL"} {
    set data [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $data
  }
  set previous ""
  set position 0
  foreach inst $chains($chain) {
    if {$previous ne "" && $flop($previous,domain) ne $flop($inst,domain)} {
      # The latch opens on the phase after the launching edge, and must close before a falling capture.
      set open_low [expr {!($flop($previous,edge) eq "fall" && $flop($inst,edge) eq "fall")}]
      set master [expr {$open_low != $flop($previous,inverted) ? "sky130_fd_sc_hd__dlxtn_1" : "sky130_fd_sc_hd__dlxtp_1"}]
      set gate_pin [expr {$master eq "sky130_fd_sc_hd__dlxtn_1" ? "GATE_N" : "GATE"}]
      set name "scan_lockup_${chain}_$scan_lockups"
      set latch [odb::dbInst_create $block [$db findMaster $master] $name]
      $latch setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $data
      [$latch findITerm $gate_pin] connect $flop($previous,clock_net)
      set data [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $data
      lappend chain_lines "lockup $chain $position $name $flop($previous,domain) $master"
      incr scan_lockups
    }
    scan_connect [$inst findITerm SCD] $data
    set data [scan_q_net $block $inst "scan_q_${chain}_$position"]
    lappend chain_lines [list $chain $position [string map {\\ ""} [$inst getName]] $flop($inst,domain) $flop($inst,edge)]
    set previous $inst
    incr position
  }
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    dict set released [$old getName] 1
  }
  $scan_out connect $data
}

# Scan enable tree: leaf buffers on clusters of sinks, then clusters of buffers, up to the port
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan: port scan_en is missing"
}
set scan_en_net [$scan_en_port getNet]
set sinks {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach inst $scan_flops {
  lappend sinks [$inst findITerm SCE]
}
set fanout 16
set level 0
set scan_en_buffers 0
set nodes {}
foreach iterm $sinks {
  lappend nodes [list $iterm {*}[scan_center [$iterm getInst]]]
}
while {[llength $nodes] > $fanout} {
  foreach node $nodes {
    set where([lindex $node 0]) [lrange $node 1 2]
  }
  set sorted [scan_serpentine $nodes [scan_pitch $nodes $fanout]]
  set master [$db findMaster [expr {$level == 0 ? "sky130_fd_sc_hd__buf_4" : "sky130_fd_sc_hd__buf_8"}]]
  set next_nodes {}
  for {set start 0} {$start < [llength $sorted]} {incr start $fanout} {
    set group [lrange $sorted $start [expr {$start + $fanout - 1}]]
    set name "scan_en_buf_${level}_[expr {$start / $fanout}]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      scan_connect $iterm $net
      lassign $where($iterm) x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend next_nodes [list [$buffer findITerm A] $x $y]
    incr scan_en_buffers
  }
  array unset where
  set nodes $next_nodes
  incr level
}
foreach node $nodes {
  scan_connect [lindex $node 0] $scan_en_net
}

# Tie cells, and any buffers that repair hung on them, once nothing reads them
proc scan_readers {net} {
  set readers [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    }
  }
  return $readers
}

set scan_removed 0
set pending [dict keys $released]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [scan_readers $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master ne "sky130_fd_sc_hd__conb_1" && ![dict exists $scan_repeaters $master]} {
      continue
    }
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || $other eq $net} {
        continue
      }
      if {[$iterm isOutputSignal] && [scan_readers $other] > 0} {
        set used 1
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$other getName]
      }
    }
    if {$used} {
      continue
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr scan_removed
    lappend pending {*}$inputs
  }
  odb::dbNet_destroy $net
}

# Supplies of the new cells, by the global connection rules where there are any
global_connect

# Chain list
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  set chain_file $::env(SCAN_CHAINS)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
  set chain_file scan_chains.txt
}
set out [open $chain_file w]
puts $out "# Scan chains, generated by flow/scan_stitch.tcl"
puts $out "# chain order instance clock edge; lockup chain before_order instance clock cell"
foreach line $chain_lines {
  puts $out [join $line " "]
}
close $out

# Report
set lengths {}
set wire_total 0.0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set domains {}
  set wire 0
  set previous ""
  foreach inst $chains($chain) {
    dict incr domains "$flop($inst,domain)/$flop($inst,edge)"
    lassign [scan_center $inst] x y
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  set wire [expr {$wire / 1000.0 / [$block getDbUnitsPerMicron]}]
  set wire_total [expr {$wire_total + $wire}]
  lappend lengths [llength $chains($chain)]
  puts [format "scan_stitch: chain %d  %d flops  %.1f mm  %s" $chain [llength $chains($chain)] $wire $domains]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "scan_stitch: %d flops in %d chains of %d to %d (%.1f%%), %.1f mm between flops, %d lockup latches, %d synchronizer stages moved" \
  $total $scan_chain_count $shortest $longest $spread $wire_total $scan_lockups $scan_sync_moves]
puts "scan_stitch: scan_en drives $scan_en_buffers buffers in $level levels over [llength $sinks] pins; $scan_removed tie cells and their buffers removed"
puts "scan_stitch: chain list in $chain_file"
if {$spread > 10.0} {
  error "scan: chains differ by more than 10%"
}

if {[info exists ::env(SCAN_NETLIST)] && $::env(SCAN_NETLIST) ne ""} {
  write_verilog $::env(SCAN_NETLIST)
}
if {[info exists ::env(SCAN_DB_OUT)] && $::env(SCAN_DB_OUT) ne ""} {
  if {[file extension $::env(SCAN_DB_OUT)] eq ".def"} {
    write_def $::env(SCAN_DB_OUT)
  } else {
    write_db $::env(SCAN_DB_OUT)
  }
}
