# Room for the ECOs beside the logic that they change
# The scheduler's grant loop, the ingress commit logic and the ingress
# control register keep free sites around them, so that an ECO's cells land
# within a legalizer step of their logic. Padding on those cells holds the
# room through every stage that legalizes. The groups are found as in the
# ECO room check: the registers, and the fan-in of their D pins back to the
# registers and ports that launch it.

proc eco_room_cells {} {
  set block [ord::get_db_block]
  set found {}
  foreach patterns {
    {u_frame_scheduler.*}
    {u_ingress.commit* u_ingress.write_pointer*}
    {u_register_file.drop_corrected* u_register_file.copy_drop_corrected*}
  } {
    set registers [get_cells -quiet $patterns]
    if {![llength $registers]} { error "eco room: the netlist has no register like $patterns" }
    set own [lmap cell $registers { [sta::sta_to_db_inst $cell] getName }]
    set data_pins {}
    foreach pin [get_pins -of_objects $registers -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {D DE}} { lappend data_pins $pin }
    }
    foreach cell [concat $registers [get_fanin -to $data_pins -flat -only_cells]] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      if {[[$inst getMaster] isSequential] && [$inst getName] ni $own} continue
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

# The placement stage marks the cells with a property, which the database
# keeps, so later stages pad them without timing the design first.
proc mark_eco_room {} {
  foreach inst [eco_room_cells] {
    odb::dbBoolProperty_create $inst eco_room 1
  }
}

proc pad_eco_room {sites} {
  if {$sites <= 0} return
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst eco_room] ne "NULL"} { lappend names [$inst getName] }
  }
  if {![llength $names]} { error "eco room: no cell carries the eco_room mark" }
  set_placement_padding -instances [get_cells $names] -left $sites -right $sites
  puts "eco room: [llength $names] cells padded by $sites sites on each side"
}

# ECO reserve
# The rows around this logic end up nearly full, so the ECO's new cells and
# repair buffers landed up to 180 um from their first places (run record 25).
# After legalization, every square of the pitch that holds a register of the
# ECO logic gets a hard placement blockage one row high, over the stretch of
# its rows that holds the least cell width already, so that legalizing again
# gathers free sites there and moves few cells. Blockages placed at the
# middle of the registers instead, ahead of legalizing, pushed cells aside
# and overflowed global routing (run record 25). Legalization, the clock
# tree and repair keep out of the stretches, and the final stage takes the
# blockages out before the fill, so the layout carries fill there that an
# ECO removes.
proc reserve_eco_room {pitch sites} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($pitch * $dbu)}]
  set squares {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {[odb::dbBoolProperty_find $inst eco_room] eq "NULL"} continue
    lassign [$inst getLocation] x y
    dict lappend squares "[expr {$x / $step}] [expr {$y / $step}]" [list $x $y]
  }
  if {![dict size $squares]} { error "eco reserve: no register of the ECO logic" }

  set cells [row_cells_of $block]

  set count 0
  set taken 0
  set skipped {}
  dict for {key places} $squares {
    lassign $key square_x square_y
    set sum_x 0
    set sum_y 0
    foreach place $places {
      incr sum_x [lindex $place 0]
      incr sum_y [lindex $place 1]
    }
    set middle_x [expr {$sum_x / [llength $places]}]
    set middle_y [expr {$sum_y / [llength $places]}]
    set best ""
    foreach row [$block getRows] {
      lassign [$row getOrigin] x0 y0
      if {$y0 < $square_y * $step || $y0 >= ($square_y + 1) * $step} continue
      set site [[$row getSite] getWidth]
      set height [[$row getSite] getHeight]
      set width [expr {$sites * $site}]
      set x1 [expr {$x0 + [$row getSiteCount] * $site}]
      set low [expr {max($x0, $square_x * $step)}]
      set high [expr {min($x1, ($square_x + 1) * $step)}]
      set row_cells [expr {[dict exists $cells $y0] ? [dict get $cells $y0] : {}}]
      for {set left [expr {$x0 + (($low - $x0 + $site - 1) / $site) * $site}]} {$left + $width <= $high} {incr left $site} {
        set right [expr {$left + $width}]
        set used 0
        foreach cell $row_cells {
          lassign $cell cell_low cell_high fixed
          if {$cell_high <= $left || $cell_low >= $right} continue
          if {$fixed} {
            set used inf
            break
          }
          incr used [expr {min($cell_high, $right) - max($cell_low, $left)}]
        }
        if {$used == inf} continue
        set distance [expr {abs($left + $width / 2 - $middle_x) + abs($y0 - $middle_y)}]
        if {$best eq "" || $used < [lindex $best 0] || ($used == [lindex $best 0] && $distance < [lindex $best 1])} {
          set best [list $used $distance $left $y0 $width $height]
        }
      }
    }
    if {$best eq ""} {
      lappend skipped $key
      continue
    }
    lassign $best used distance left y0 width height
    set blockage [odb::dbBlockage_create $block $left $y0 [expr {$left + $width}] [expr {$y0 + $height}]]
    odb::dbBoolProperty_create $blockage eco_reserve 1
    incr count
    incr taken $used
  }
  puts [format "eco reserve: %d stretches of %d sites, %.0f um2 of cells moved out of them" $count $sites [expr {$taken * 2.72 / $dbu}]]
  # A square whose rows hold no whole stretch, at the east column's west
  # edge for one, gets none (review finding I-2).
  foreach key $skipped {
    lassign $key square_x square_y
    puts [format "eco reserve: no stretch fits the square at (%.0f, %.0f) um" [expr {$square_x * $pitch}] [expr {$square_y * $pitch}]]
  }
}

# Cells by row, each {x_min x_max fixed}: fixed cells and the stretches
# reserved so far count as fixed, and with CLOCKS set the cells of the
# clock trees and the registers too: a room over the gate's own register
# pushed it and its neighbour 51 and 56 um away (trial 28D, run record 26).
proc row_cells_of {block {clocks 0}} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {$clocks && !$fixed && [[$inst getMaster] isSequential]} { set fixed 1 }
    if {$clocks && !$fixed} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK" || [regexp {__(s?dlclkp|clkbuf|clkinv)_} [[$inst getMaster] getName]]} { set fixed 1 }
      }
    }
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $fixed]
  }
  foreach blockage [$block getBlockages] {
    if {[odb::dbBoolProperty_find $blockage eco_reserve] eq "NULL"} continue
    set box [$blockage getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] 1]
  }
  return $cells
}

# Room beside a clock gate
# A new register of an ECO joins the clock gate of its siblings. The gates of
# the ingress control register each clock one register, from a sdlclkp_1,
# and ECO 2's new registers on them, placed 38 and 44 um away for want of
# room, broke the clock slew limit (run record 25, review finding I-1). Each
# clock gate whose every register belongs to the ECO logic therefore keeps a
# stretch within a few rows of it: the nearest stretch of the squares above
# where one lies within reach, or else a new one, where the cell width
# already there and the distance from the gate add up to the least. The
# first round of the routed ECO stage adds them, so that placement, the
# clock tree and the routes stay as they were without them: added at
# placement or after the clock tree, they changed the tree or the repairs
# behind them enough to fail the route gate (trials 28A to 28C, run record
# 26). The block keeps the stretches' places in the property eco_gate_room,
# as {gate x_min y_min x_max y_max} in database units, so that the ECO
# stages keep each for registers on its gate.
proc reserve_gate_room {sites} {
  global gate_room_rows gate_room_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rooms {}
  foreach gate [$block getInsts] {
    if {![regexp {__s?dlclkp_} [[$gate getMaster] getName]]} continue
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set registers 0
    set others 0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [odb::dbBoolProperty_find $inst eco_room] ne "NULL"} {
        incr registers
      } else {
        incr others
      }
    }
    if {!$registers || $others} continue
    set cells [row_cells_of $block 1]
    set box [$gate getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [$box yMin]
    set reach [expr {round($gate_room_reach * $dbu)}]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    # A stretch of the squares within reach
    set near ""
    foreach blockage [$block getBlockages] {
      if {[odb::dbBoolProperty_find $blockage eco_reserve] eq "NULL"} continue
      set room [$blockage getBBox]
      set taken 0
      foreach other $rooms {
        if {[lindex $other 1] == [$room xMin] && [lindex $other 2] == [$room yMin]} { set taken 1 }
      }
      if {$taken} continue
      set room_x [expr {([$room xMin] + [$room xMax]) / 2}]
      if {abs([$room yMin] - $gate_y) > $gate_room_rows * $height} continue
      if {abs($room_x - $gate_x) > $reach + ([$room xMax] - [$room xMin]) / 2} continue
      set distance [expr {abs($room_x - $gate_x) + abs([$room yMin] - $gate_y)}]
      if {$near eq "" || $distance < [lindex $near 0]} { set near [list $distance $room] }
    }
    if {$near ne ""} {
      lassign $near distance room
      lappend rooms [list [$gate getName] [$room xMin] [$room yMin] [$room xMax] [$room yMax]]
      puts [format "eco reserve: the stretch at (%.2f, %.2f) um, %.2f um from %s, is its room" \
        [expr {double([$room xMin]) / $dbu}] [expr {double([$room yMin]) / $dbu}] [expr {double($distance) / $dbu}] [$gate getName]]
      continue
    }
    set best ""
    foreach row [$block getRows] {
      lassign [$row getOrigin] x0 y0
      set height [[$row getSite] getHeight]
      if {abs($y0 - $gate_y) > $gate_room_rows * $height} continue
      set site [[$row getSite] getWidth]
      set width [expr {$sites * $site}]
      set x1 [expr {$x0 + [$row getSiteCount] * $site}]
      set low [expr {max($x0, $gate_x - $reach - $width)}]
      set high [expr {min($x1, $gate_x + $reach + $width)}]
      set row_cells [expr {[dict exists $cells $y0] ? [dict get $cells $y0] : {}}]
      for {set left [expr {$x0 + (($low - $x0 + $site - 1) / $site) * $site}]} {$left + $width <= $high} {incr left $site} {
        set right [expr {$left + $width}]
        set used 0
        foreach cell $row_cells {
          lassign $cell cell_low cell_high fixed
          if {$cell_high <= $left || $cell_low >= $right} continue
          if {$fixed} {
            set used inf
            break
          }
          incr used [expr {min($cell_high, $right) - max($cell_low, $left)}]
        }
        if {$used == inf} continue
        set distance [expr {abs($left + $width / 2 - $gate_x) + abs($y0 - $gate_y)}]
        set cost [expr {$used + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $distance $left $y0 $width $height $used]
        }
      }
    }
    if {$best eq ""} { error "eco reserve: no room fits beside [$gate getName]" }
    lassign $best cost distance left y0 width height used
    set blockage [odb::dbBlockage_create $block $left $y0 [expr {$left + $width}] [expr {$y0 + $height}]]
    odb::dbBoolProperty_create $blockage eco_reserve 1
    lappend rooms [list [$gate getName] $left $y0 [expr {$left + $width}] [expr {$y0 + $height}]]
    puts [format "eco reserve: room of %d sites beside %s at (%.2f, %.2f) um, %.2f um from it, %.2f um of cells moved out" \
      $sites [$gate getName] [expr {double($left) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($distance) / $dbu}] [expr {double($used) / $dbu}]]
  }
  if {![llength $rooms]} { error "eco reserve: no clock gate clocks only registers of the ECO logic" }
  odb::dbStringProperty_create $block eco_gate_room $rooms
}

proc release_eco_reserve {} {
  set count 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[odb::dbBoolProperty_find $blockage eco_reserve] eq "NULL"} continue
    odb::dbBlockage_destroy $blockage
    incr count
  }
  puts "eco reserve: $count stretches released for fill"
}
