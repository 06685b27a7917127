# Packetizer floorplan: outline, SRAM array, pins and taps
source flow/settings.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Standard-cell area after scan
# A flop that is not yet a scan flop counts with the area of the scan flop
# that the swap will put in its place.
set cell_area 0.0
set scan_change 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![regsub {__(e?)df} $name {__s\1df} scan_name]} continue
  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master eq "NULL"} continue
  incr flops
  set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
  set scan_change [expr {$scan_change + $scan_area - $area}]
}
set scan_cell_area [expr {$cell_area + $scan_change}]

# SRAM array
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp {(\d+)\D*\.u_sram_(low|high)\.} $name -> bank word]} {
    error "SRAM $name is not named as <stream buffer k>.u_sram_low or u_sram_high"
  }
  lappend srams [list $bank $word $inst]
}
set banks [expr {[llength $srams] / 2}]
set master [[ord::get_db] findMaster $sram_master]
set sram_width [um [$master getWidth]]
set sram_height [um [$master getHeight]]
set row_pitch [expr {$row_pitch_steps * $grid_step}]
set inner_channel [expr {$row_pitch - $sram_height}]
set array_width [expr {2 * $sram_width + $middle_channel}]
set array_height [expr {($banks - 1) * $row_pitch + $sram_height}]

# Outline
# The core is the SRAM array, its channels and an east column that takes the
# rest of the placeable area at the target utilization.
set placeable [expr {$scan_cell_area / $target_utilization}]
set kept_out [expr {2 * $banks * ($sram_width + 2 * $halo) * ($sram_height + 2 * $halo)}]
set core_height [expr {$south_channel + $array_height + $north_channel}]
set site_width 0.46
set row_height 2.72
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set east_column [expr {($placeable + $kept_out) / $core_height - $west_channel - $array_width}]
set core_width [expr {$west_channel + $array_width + $east_column}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set east_column [expr {$core_width - $west_channel - $array_width}]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$east_column < 0} { error "the cells need no east column: shrink the channels" }
if {$aspect > $max_aspect} { error [format "aspect %.3f exceeds %.1f" $aspect $max_aspect] }

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# SRAM placement
# Bank k takes row k from the south, low word in the west column. Each top edge
# stands just above a line of the 6.9 um grid.
set west_x [expr {$core_margin + $west_channel}]
set east_x [expr {$west_x + $sram_width + $middle_channel}]
set first_top [expr {$core_margin + $south_channel + $sram_height}]
set first_top [expr {floor(($first_top - $top_edge_offset) / $grid_step) * $grid_step + $top_edge_offset}]
set first_y [expr {$first_top - $sram_height}]
foreach sram $srams {
  lassign $sram bank word inst
  set x [expr {$word eq "low" ? $west_x : $east_x}]
  set y [expr {$first_y + $bank * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Rows beside the macros
# The halo keeps cells off the macro pins, in global placement by a blockage
# and later by the rows cut around it. Every gap left between a macro and
# another edge is wider than the tap distance, so no row goes without taps.
foreach sram $srams {
  set box [[lindex $sram 2] getBBox]
  create_blockage -region [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $halo -halo_width_y $halo

# Channel mouths
# The east end of each channel is where its buses turn into the east column.
# A soft blockage keeps global placement out of it, and leaves the turns room.
set mouth_x [expr {$east_x + $sram_width}]
for {set bank 0} {$bank < $banks - 1} {incr bank} {
  set bottom [expr {$first_y + $bank * $row_pitch + $sram_height}]
  create_blockage -region [list $mouth_x $bottom [expr {$mouth_x + $mouth_depth}] [expr {$bottom + $inner_channel}]] -soft
}

# Channels
# Global placement fills every free site to the same density, and the
# channels' wires then have no room. A density cap over the array's channels
# moves the logic that need not sit there into the east column. Global
# placement alone reads it; the placement stage removes it before legalizing.
if {$array_density > 0} {
  create_blockage -region [list $core_margin $core_margin [expr {$east_x + $sram_width + $halo}] [expr {$core_margin + $core_height}]] \
    -max_density $array_density
}

# Pins
# Each group is spread over its stretch of the edge, on tracks of its layer.
proc edge_slots {edge first last count layer} {
  global die_width die_height
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [um [$tech_layer getPitch]]
  set length [expr {$edge in {west east} ? $die_height : $die_width}]
  set start [expr {$first * $length}]
  set span [expr {($last - $first) * $length}]
  set step [expr {max($span / max($count, 1), 2 * $pitch)}]
  set slots {}
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$start + ($index + 0.5) * $step}]
    lappend slots [expr {round($along / $pitch) * $pitch + $pitch / 2}]
  }
  return $slots
}

set placed {}
foreach {edge patterns first last} $pin_groups {
  set ports [lsort -dictionary [lmap port [get_ports $patterns] { get_name $port }]]
  set layer $pin_layer($edge)
  foreach name $ports along [edge_slots $edge $first $last [llength $ports] $layer] {
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed $name
  }
}
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getName] ni $placed} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "ports without a pin group: $unplaced" }

# Figures
set macro_area [expr {2 * $banks * $sram_width * $sram_height}]
set figures [open $out_dir/floorplan.txt w]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "scan_flops %d" $flops]
puts $figures [format "scan_change_um2 %.1f" $scan_change]
puts $figures [format "scan_cell_area_um2 %.1f" $scan_cell_area]
puts $figures [format "placeable_um2 %.1f" [expr {$core_width * $core_height - $kept_out}]]
puts $figures [format "utilization %.4f" [expr {$scan_cell_area / ($core_width * $core_height - $kept_out)}]]
puts $figures [format "core_um %.2f %.2f" $core_width $core_height]
puts $figures [format "die_um %.2f %.2f" $die_width $die_height]
puts $figures [format "aspect %.3f" $aspect]
puts $figures [format "east_column_um %.2f" $east_column]
puts $figures [format "inner_channel_um %.2f" $inner_channel]
puts $figures [format "row_pitch_um %.2f" $row_pitch]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
close $figures

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
