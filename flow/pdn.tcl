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
set core_straps {}
set dropped 0
for {set x [expr {$core_x + $best_offset}]} {$x + $strap_width <= $core_x + $core_width} {set x [expr {$x + $strap_pitch}]} {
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
