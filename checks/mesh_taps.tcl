# The assumed chip met5 mesh, built over the block's LEF abstract, must tap
# every feed point of the IR analysis and nothing else.
# Runs are recorded in runs/handoff_01_views.rst.
source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
set sources_file signoff/power_sources.toml

# Feed points of the IR analysis
set feeds {VPWR {} VGND {}}
set net ""
set source [open $sources_file]
while {[gets $source line] >= 0} {
  if {[regexp {^sources\.(\w+)\s*=} $line -> net]} continue
  if {[regexp {^\s*\["met4",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> x y]} {
    if {![dict exists $feeds $net]} { error "mesh_taps: feed point of unknown net $net in $sources_file" }
    dict lappend feeds $net [list $x $y]
  }
}
close $source

# Stripe width, pitch and first centres, from the script that made the feed points
set generator [open flow/power_sources.py]
set text [read $generator]
close $generator
if {![regexp {STRIPE_PITCH = ([0-9.]+)} $text -> stripe_pitch]
    || ![regexp {STRIPE_WIDTH = ([0-9.]+)} $text -> stripe_width]
    || ![regexp {FIRST_STRIPE = \{"VPWR": ([0-9.]+), "VGND": ([0-9.]+)\}} $text -> first_power first_ground]} {
  error "mesh_taps: no stripe pitch, width or first centres in flow/power_sources.py"
}
set first_stripe [list VPWR $first_power VGND $first_ground]
foreach net {VPWR VGND} {
  if {![llength [dict get $feeds $net]]} { error "mesh_taps: no feed point of $net in $sources_file" }
}

# Test chip with the block placed at an offset
file mkdir $work
set wrapper [open $work/mesh_chip.v w]
puts $wrapper "module mesh_chip ();\n  $design_top u_block ();\nendmodule"
close $wrapper
read_lef $tech_lef
read_lef $cell_lef
read_lef $handoff/$design_top.lef
read_verilog $work/mesh_chip.v
link_design mesh_chip

set margin 50.0
set master [[ord::get_db] findMaster $design_top]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
initialize_floorplan -die_area "0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]" \
  -core_area "10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]" -site $site
place_inst -name u_block -location "$margin $margin" -orientation R0 -status FIXED

# Chip mesh and its connection to the block's straps
add_global_connection -net VPWR -inst_pattern {u_block} -pin_pattern {^VPWR$} -power
add_global_connection -net VGND -inst_pattern {u_block} -pin_pattern {^VGND$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

set block [ord::get_db_block]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set spacing [expr {[dict get $first_stripe VGND] - [dict get $first_stripe VPWR] - $stripe_width}]
define_pdn_grid -name chip -starts_with POWER
add_pdn_stripe -grid chip -layer met5 -width $stripe_width -pitch $stripe_pitch -spacing $spacing \
  -offset [expr {$margin + [dict get $first_stripe VPWR] - $stripe_width / 2 - $core_y}]
define_pdn_grid -macro -instances u_block -name block -starts_with POWER
add_pdn_connect -grid block -layers {met4 met5}
pdngen

# Vias onto the block's straps against the feed points
set failed 0
set origin [ord::microns_to_dbu $margin]
foreach net {VPWR VGND} {
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      lappend vias [list [expr {[$sbox xMin] - $origin}] [expr {[$sbox yMin] - $origin}] \
        [expr {[$sbox xMax] - $origin}] [expr {[$sbox yMax] - $origin}]]
    }
  }
  set missed {}
  set tapped {}
  foreach point [dict get $feeds $net] {
    lassign $point x y
    set px [ord::microns_to_dbu $x]
    set py [ord::microns_to_dbu $y]
    set found -1
    set index 0
    foreach via $vias {
      lassign $via x1 y1 x2 y2
      if {$x1 <= $px && $px <= $x2 && $y1 <= $py && $py <= $y2} {
        set found $index
        break
      }
      incr index
    }
    if {$found < 0} { lappend missed "($x, $y)" } else { dict set tapped $found 1 }
  }
  set extra [expr {[llength $vias] - [dict size $tapped]}]
  puts "mesh_taps: $net [llength $vias] vias onto the block, [llength [dict get $feeds $net]] feed points, [llength $missed] without a via, $extra vias on no feed point"
  if {[llength $missed]} { puts "mesh_taps: $net feed points without a via: [lrange $missed 0 9]" }
  if {[llength $missed] || $extra} { set failed 1 }
}
if {$failed} { error "mesh_taps: FAIL, the mesh does not tap the block where the IR analysis feeds it" }
puts "mesh_taps: ok, every feed point tapped"
