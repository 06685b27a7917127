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

  # Cells by row, fixed ones marked
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $fixed]
  }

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

proc release_eco_reserve {} {
  set count 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[odb::dbBoolProperty_find $blockage eco_reserve] eq "NULL"} continue
    odb::dbBlockage_destroy $blockage
    incr count
  }
  puts "eco reserve: $count stretches released for fill"
}
