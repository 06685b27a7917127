# Scan flop swap: works on the loaded design, or reads $env(SCAN_DB_IN) and writes $env(SCAN_DB_OUT)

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

# Registers by their Liberty function
set scan_swaps {}
set scan_already 0
set scan_macros {}
set scan_missing {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    lappend scan_macros [$inst getName]
  } elseif {[regexp {^sky130_fd_sc_hd__s(e?df[a-z]+_[0-9]+)$} $master_name]} {
    incr scan_already
  } elseif {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} {
    lappend scan_swaps $inst sky130_fd_sc_hd__s$base
  } else {
    lappend scan_missing "[$inst getName] ($master_name)"
  }
}
if {[llength $scan_missing] > 0} {
  error "scan: no scan twin for [llength $scan_missing] registers: [lrange $scan_missing 0 9]"
}

# Twins must keep every pin and add exactly SCD and SCE, in LEF and Liberty
set scan_twins {}
foreach {inst twin} $scan_swaps {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master_name]} {
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
    error "scan: $twin, the twin of $master_name, has no LEF or Liberty view"
  }
  foreach view {lef liberty} {
    set pins($view,old) {}
    set pins($view,new) {}
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins(lef,old) [$mterm getName]
    }
  }
  foreach mterm [$twin_master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins(lef,new) [$mterm getName]
    }
  }
  foreach pin [get_lib_pins */$master_name/*] {
    if {[get_property $pin direction] in {input output}} {
      lappend pins(liberty,old) [get_property $pin name]
    }
  }
  foreach pin [get_lib_pins */$twin/*] {
    if {[get_property $pin direction] in {input output}} {
      lappend pins(liberty,new) [get_property $pin name]
    }
  }
  foreach view {lef liberty} {
    if {[lsort -unique $pins($view,new)] ne [lsort -unique [concat $pins($view,old) SCD SCE]]} {
      error "scan: $twin pins ($view) are not those of $master_name plus SCD and SCE"
    }
  }
  dict set scan_twins $master_name $twin
}

# One tie cell holds SCD and SCE low until the chains are stitched
# Repair in placement would otherwise buffer its thousands of loads, only for
# the stitch to drop them again.
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm LO] connect $tie_net

# Swap, keeping name, place and connections
set scan_counts {}
foreach {inst twin} $scan_swaps {
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    set new [odb::dbInst_create $block [$db findMaster $twin] $name 0 $module]
  } else {
    set new [odb::dbInst_create $block [$db findMaster $twin] $name]
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
  }
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SCD] connect $tie_net
  [$new findITerm SCE] connect $tie_net
  dict incr scan_counts "$old_master -> $twin"
}

# Supplies of the new cells, by the global connection rules where there are any
global_connect

$tie setDoNotTouch 1
$tie_net setDoNotTouch 1

# Report
set scan_latches [llength [all_registers -level_sensitive -cells]]
set scan_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    incr scan_gates
  }
}
puts "scan_replace: [llength [dict keys $scan_counts]] kinds, [expr {[llength $scan_swaps] / 2}] flops swapped"
dict for {swap count} $scan_counts {
  puts [format "scan_replace: %6d  %s" $count $swap]
}
puts "scan_replace: $scan_already already scan flops, $scan_latches latches, $scan_gates clock gates and [llength $scan_macros] macros left alone"

if {[info exists ::env(SCAN_DB_OUT)] && $::env(SCAN_DB_OUT) ne ""} {
  if {[file extension $::env(SCAN_DB_OUT)] eq ".def"} {
    write_def $::env(SCAN_DB_OUT)
  } else {
    write_db $::env(SCAN_DB_OUT)
  }
}
