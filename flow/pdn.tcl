# Packetizer power grid: met1 rails, met4 straps as the block's power pins
source flow/settings.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# SRAM supply columns
# The views copy runs each SRAM's met4 supply columns out to the macro edges.
# One strap over each column joins the SRAMs of that column to the grid in
# every channel.
set core_x [um [[$block getCoreArea] xMin]]
set core_width [um [[$block getCoreArea] dx]]
set columns {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $sram_master} continue
  foreach mterm [$master getMTerms] {
    set net [expr {[$mterm getSigType] eq "POWER" ? "VPWR" : [$mterm getSigType] eq "GROUND" ? "VGND" : ""}]
    if {$net eq ""} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $strap_layer || [$box getDY] < [$box getDX]} continue
        set left [um [expr {[lindex [$inst getLocation] 0] + [$box xMin]}]]
        dict set columns [format %.3f $left] [list $net [um [$box getDX]]]
      }
    }
  }
}
if {![dict size $columns]} { error "no SRAM supply column found on $strap_layer" }

# Core straps
# The core straps cross the channels, where the straps over the SRAM supply
# columns also run. The offset is the one on the met4 track grid that keeps
# the core straps furthest from the columns, and any core strap still
# closer to a column than the clearance is left out, since the column's own
# strap serves the channel there. So no strap of one net can land on a
# column of the other, whatever the floorplan.
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set track [um [[[ord::get_db_tech] findLayer $strap_layer] getPitch]]
proc column_gap {strap_left} {
  global columns strap_width
  set gap 1e9
  dict for {left column} $columns {
    set right [expr {$left + [lindex $column 1]}]
    set gap [expr {min($gap, max($left - ($strap_left + $strap_width), $strap_left - $right))}]
  }
  return $gap
}
set best_offset ""
set best_count -1
for {set offset $track} {$offset < $strap_pitch} {set offset [expr {$offset + $track}]} {
  set count 0
  for {set x [expr {$core_x + $offset}]} {$x < $core_x + $core_width} {set x [expr {$x + $strap_pitch}]} {
    foreach left [list $x [expr {$x + $strap_width + $strap_spacing}]] {
      if {[column_gap $left] >= $min_column_clearance} { incr count }
    }
  }
  if {$count > $best_count} {
    set best_count $count
    set best_offset $offset
  }
}
set array_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { set array_right [expr {max($array_right, [um [[$inst getBBox] xMax]])}] }
}
set core_straps {}
set dropped 0
set east_pairs 0
for {set x [expr {$core_x + $best_offset}]} {$x + $strap_width <= $core_x + $core_width} {set x [expr {$x + $strap_pitch}]} {
  # East column
  # Each strap's vias down to the rails take met3 tracks from the column's
  # horizontal buses, where the last overflow sat, while the grid dropped only
  # 0.146% of the supply (run 16), so east of the array every other pair stays.
  if {$x > $array_right + $halo && [incr east_pairs] % $east_strap_step} continue
  foreach left [list $x [expr {$x + $strap_width + $strap_spacing}]] net {VPWR VGND} {
    if {$left + 2 * $strap_width > $core_x + $core_width} continue
    if {[column_gap $left] < $min_column_clearance} {
      incr dropped
      continue
    }
    lappend core_straps [list $left $net]
  }
}
puts [format "pdn: core strap offset %.2f um, %d straps, %d left out beside SRAM supply columns" $best_offset [llength $core_straps] $dropped]

# SRAM top-edge pins
# A core strap runs down to each SRAM's top edge. Where it lies over or
# beside one of the met4 signal pins there, the pin has no
# met4 way out northward: the router then drops a via onto the pin, whose
# met3 lands at the spacing of the macro's met3 obstruction and ring. Each
# of run 24's ten routing markers sat at one of the four pins that a strap
# overlapped, and no marker at a pin 0.38 um or more from a strap (run
# record 24). Such a strap moves sideways by whole met4
# tracks, the fewest that leave met4's spacing (0.3 um) between it and every
# top-edge pin and keep it clear of the supply columns; a strap that no move
# of up to five tracks clears is left out.
set edge_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {[$inst getOrient] ne "R0"} { error "pdn: [$inst getName] is not in R0, which the edge pin search assumes" }
  lassign [$inst getLocation] inst_x inst_y
  set top [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $strap_layer} continue
        if {$inst_y + [$box yMax] < $top} continue
        lappend edge_pins [list [um [expr {$inst_x + [$box xMin]}]] [um [expr {$inst_x + [$box xMax]}]]]
      }
    }
  }
}
if {![llength $edge_pins]} { error "pdn: no SRAM signal pin found on $strap_layer at a top edge" }
proc edge_pin_gap {strap_left} {
  global edge_pins strap_width
  set gap 1e9
  foreach pin $edge_pins {
    lassign $pin left right
    set gap [expr {min($gap, max($left - ($strap_left + $strap_width), $strap_left - $right))}]
  }
  return $gap
}
set cleared {}
set moved 0
set pin_dropped 0
foreach strap $core_straps {
  lassign $strap left net
  if {[edge_pin_gap $left] >= $min_edge_pin_clearance} {
    lappend cleared $strap
    continue
  }
  set found ""
  foreach steps {1 -1 2 -2 3 -3 4 -4 5 -5} {
    set candidate [expr {$left + $steps * $track}]
    if {[edge_pin_gap $candidate] >= $min_edge_pin_clearance && [column_gap $candidate] >= $min_column_clearance} {
      set found $candidate
      break
    }
  }
  if {$found eq ""} {
    incr pin_dropped
    continue
  }
  lappend cleared [list $found $net]
  incr moved
}
set core_straps $cleared
puts [format "pdn: %d core straps moved and %d left out beside SRAM top-edge pins (%d pins)" $moved $pin_dropped [llength $edge_pins]]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
foreach strap $core_straps {
  lassign $strap left net
  add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $core_width \
    -offset [expr {$left + $strap_width / 2 - $core_x}] -nets $net -number_of_straps 1
}
add_pdn_connect -grid core -layers [list met1 $strap_layer]

dict for {left column} $columns {
  lassign $column net width
  add_pdn_stripe -grid core -layer $strap_layer -width $width -pitch $core_width \
    -offset [expr {$left + $width / 2 - $core_x}] -nets $net -number_of_straps 1
}

# Channel straps
# A met3 pair along the middle of each channel between SRAM rows spreads the
# supply across the array, where the met4 straps stop at every macro. Each
# strap lies in the middle of a cell row, clear of the vias on the rails.
set bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  dict set bottoms [lindex [$inst getLocation] 1] 1
}
set bottoms [lsort -integer [dict keys $bottoms]]
set sram_height [um [[[ord::get_db] findMaster $sram_master] getHeight]]
set core_y [um [[$block getCoreArea] yMin]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach lower [lrange $bottoms 0 end-1] upper [lrange $bottoms 1 end] {
  set middle [expr {([um $lower] + $sram_height + [um $upper]) / 2 - $core_y}]
  set row [expr {round($middle / $row_height)}]
  foreach net {VGND VPWR} side {-1 0} {
    add_pdn_stripe -grid core -layer $channel_strap_layer -width $channel_strap_width -pitch [expr {4 * $row_height}] \
      -offset [expr {($row + $side + 0.5) * $row_height}] -nets $net -number_of_straps 1
  }
}
add_pdn_connect -grid core -layers [list $channel_strap_layer $strap_layer]

pdngen

# Channel straps end in the east column
# There the met4 straps and the rails carry the supply, and each met3 pair
# took four or five of the ten met3 tracks from its gcell row across the
# whole column (run record 22). Each pair ends just past the first strap of
# either net east of the array.
set strap_end 0
foreach net {VPWR VGND} {
  set first ""
  foreach strap $core_straps {
    lassign $strap left strap_net
    if {$strap_net ne $net || $left < $array_right + $halo} continue
    if {$first eq "" || $left < $first} { set first $left }
  }
  set strap_end [expr {max($strap_end, [dbu [expr {$first + $strap_width}]])}]
}
set strap_rows {}
set trimmed 0
foreach net_name {VPWR VGND} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $channel_strap_layer} continue
      if {[$sbox getDY] != [dbu $channel_strap_width] || [$sbox xMax] <= $strap_end} continue
      lappend strap_rows [list [$sbox yMin] [$sbox yMax]]
      if {[$sbox xMin] < $strap_end} {
        odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] $strap_end [$sbox yMax] STRIPE
      }
      odb::dbSBox_destroy $sbox
      incr trimmed
    }
  }
}
set vias 0
foreach net_name {VPWR VGND} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox xMin] < $strap_end} continue
      set middle [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach span $strap_rows {
        if {$middle > [lindex $span 0] && $middle < [lindex $span 1]} {
          odb::dbSBox_destroy $sbox
          incr vias
          break
        }
      }
    }
  }
}
puts "pdn: $trimmed channel straps end at [format %.2f [um $strap_end]] um, $vias vias beyond removed"

# East column rail vias
# A via stack from a strap down to a rail blocks about two met3 tracks across
# the strap. Each strap in the east column joins every other rail of its net
# and the next strap of that net the rails between, so a rail is fed at least
# every two pitches of its net. Every eighth rail keeps all its vias, which
# ties the two sets of straps together. A rail carries at most about 0.18 mA,
# so the longer feed adds a few millivolts (review finding G-5).
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set thinned 0
foreach net_name {VPWR VGND} {
  set lefts {}
  foreach strap $core_straps {
    lassign $strap left net
    if {$net eq $net_name && $left > $array_right + $halo} { lappend lefts [dbu $left] }
  }
  set lefts [lsort -integer $lefts]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getDY] > [dbu 1.0]} continue
      set strap_index [lsearch -exact -integer $lefts [$sbox xMin]]
      set index 0
      foreach left $lefts {
        if {[$sbox xMin] >= $left && [$sbox xMax] <= $left + [dbu $strap_width]} { set strap_index $index }
        incr index
      }
      if {$strap_index < 0} continue
      set middle [expr {([$sbox yMin] + [$sbox yMax]) / 2 - $core_bottom}]
      set rail [expr {round(double($middle) / $row_pitch)}]
      if {abs($middle - $rail * $row_pitch) > [dbu 0.3]} continue
      if {($rail / 2) % $rail_tie_step == 0 || (($rail / 2) + $strap_index) % 2 == 0} continue
      odb::dbSBox_destroy $sbox
      incr thinned
    }
  }
}
puts "pdn: $thinned via and pad shapes left out on the east column's straps"

# The grid stops short of each macro. A strap over each supply column, from
# channel to channel, joins the SRAM to the pieces above and below it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {[$layer getName] ne $strap_layer || [$shape getDY] < [$shape getDX]} continue
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire $layer [expr {$x + [$shape xMin]}] [expr {[$box yMin] - [dbu 2.0]}] \
          [expr {$x + [$shape xMax]}] [expr {[$box yMax] + [dbu 2.0]}] STRIPE
      }
    }
  }
}

# Every supply pin must be on its net.
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend loose [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
if {[llength $loose]} { error "[llength $loose] supply pins on no net, such as [lrange $loose 0 4]" }
check_power_grid -net VPWR -floorplanning -error_file $out_dir/VPWR.rpt
check_power_grid -net VGND -floorplanning -error_file $out_dir/VGND.rpt

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
