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
# The die was frozen at RTL freeze, at 48% starting utilization. The array
# sits in its west part, with the channel heights split evenly between the
# four horizontal channels, and the east column takes the width left over.
set kept_out [expr {2 * $banks * ($sram_width + 2 * $halo) * ($sram_height + 2 * $halo)}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set east_column [expr {$core_width - $west_channel - $array_width}]
set placeable [expr {$core_width * $core_height - $kept_out}]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$east_column < $min_east_column} { error [format "east column %.2f um is narrower than %.1f" $east_column $min_east_column] }
if {$aspect > $max_aspect} { error [format "aspect %.3f exceeds %.1f" $aspect $max_aspect] }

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
# stands just above a line of the 6.9 um grid, and the array is centred
# vertically to that grid, so the south and north channels match the inner ones.
set west_x [expr {$core_margin + $west_channel}]
set east_x [expr {$west_x + $sram_width + $middle_channel}]
set spare [expr {$core_height - $array_height}]
set first_top [expr {$core_margin + $spare / 2 + $sram_height}]
set first_top [expr {floor(($first_top - $top_edge_offset) / $grid_step) * $grid_step + $top_edge_offset}]
set first_y [expr {$first_top - $sram_height}]
set south_channel [expr {$first_y - $core_margin}]
set north_channel [expr {$core_margin + $core_height - ($first_y + $array_height)}]
foreach sram $srams {
  lassign $sram bank word inst
  set x [expr {$word eq "low" ? $west_x : $east_x}]
  set y [expr {$first_y + $bank * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Wire channels
# The channels above, between and below the rows carry the banks' read and
# write buses to the west channel, the middle channel and the east column,
# about 80 wires at the busiest cut. They hold no rows, so met1 is free of
# rails and cell pins there, and no cell can take their tracks.
proc clear_channel_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $origin_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_x [expr {$origin_x + (($x1 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_end - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}
set array_x0 [dbu [expr {$west_x - $halo}]]
set array_x1 [dbu [expr {$east_x + $sram_width + $halo}]]
set channel_edges [list $core_margin]
for {set bank 0} {$bank < $banks} {incr bank} {
  set bottom [expr {$first_y + $bank * $row_pitch}]
  lappend channel_edges $bottom [expr {$bottom + $sram_height}]
}
lappend channel_edges [expr {$core_margin + $core_height}]
# Read strips
# Each SRAM row's read data leaves its top edge, and up to 1.3 mm of
# unbuffered wire from there to the east column broke the pins' load limit
# at 190 pins (run 16). A band above the halo of each SRAM row keeps its
# rows, capped in global placement, for the read buses' buffers. The row
# grid is off the SRAM top edges, so the band holds one whole row.
set strip [expr {$halo + $read_strip_band}]
set strips {}
foreach {y0 y1} $channel_edges {
  if {$y0 > $core_margin} {
    lappend strips [list $y0 [expr {$y0 + $strip}]]
    set y0 [expr {$y0 + $strip}]
  }
  clear_channel_rows $array_x0 [dbu $y0] $array_x1 [dbu $y1]
}

# Channel mouths and crossings
# Where a channel meets the east column, or crosses the west or middle
# channel, its buses turn. A soft blockage keeps global placement out of
# these corners and leaves the turns their tracks.
set mouth_x [expr {$east_x + $sram_width}]
foreach {y0 y1} $channel_edges {
  set y0 [expr {max($y0 - $mouth_reach, $core_margin)}]
  set y1 [expr {min($y1 + $mouth_reach, $core_margin + $core_height)}]
  create_blockage -region [list $mouth_x $y0 [expr {$mouth_x + $mouth_depth}] $y1] -soft
  create_blockage -region [list $core_margin $y0 [expr {$west_x - $halo}] $y1] -soft
  create_blockage -region [list [expr {$west_x + $sram_width + $halo}] $y0 [expr {$east_x - $halo}] $y1] -soft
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
foreach strip_box $strips {
  lassign $strip_box y0 y1
  create_blockage -region [list [um $array_x0] $y0 [um $array_x1] $y1] -max_density $strip_density
}

# West and middle channels
# The west channel carries the low words' write bus up the array beside the
# ingress, and the channel between the columns the high words'. A density cap
# over both keeps their rows for the ingress and the drivers of the SRAM pins
# during global placement, and sends the rest east. The placement stage
# removes the caps before legalizing.
if {$channel_density > 0} {
  create_blockage -region [list $core_margin $core_margin $west_x [expr {$core_margin + $core_height}]] \
    -max_density $west_density
  create_blockage -region [list [expr {$west_x + $sram_width}] $core_margin $east_x [expr {$core_margin + $core_height}]] \
    -max_density $channel_density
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
puts $figures [format "placeable_um2 %.1f" $placeable]
puts $figures [format "utilization %.4f" [expr {$scan_cell_area / $placeable}]]
puts $figures [format "core_um %.2f %.2f" $core_width $core_height]
puts $figures [format "die_um %.2f %.2f" $die_width $die_height]
puts $figures [format "aspect %.3f" $aspect]
puts $figures [format "east_column_um %.2f" $east_column]
puts $figures [format "inner_channel_um %.2f" $inner_channel]
puts $figures [format "south_channel_um %.2f" $south_channel]
puts $figures [format "north_channel_um %.2f" $north_channel]
puts $figures [format "middle_channel_um %.2f" $middle_channel]
puts $figures [format "row_pitch_um %.2f" $row_pitch]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
close $figures

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
