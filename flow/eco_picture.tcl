# Picture of the region that an ECO changed
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set names {}
set file [open $::env(ADDED)]
while {[gets $file line] >= 0} {
  if {[string trim $line] ne ""} { lappend names [string trim $line] }
}
close $file
if {![llength $names]} { error "eco picture: $::env(ADDED) names no cell" }

# Box around the new cells, with 20 um of their surroundings
set x_low inf
set y_low inf
set x_high -inf
set y_high -inf
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] ni $names} continue
  set box [$inst getBBox]
  set x_low [expr {min($x_low, [$box xMin])}]
  set y_low [expr {min($y_low, [$box yMin])}]
  set x_high [expr {max($x_high, [$box xMax])}]
  set y_high [expr {max($y_high, [$box yMax])}]
}
if {$x_low == inf} { error "eco picture: none of the new cells is in $::env(DEF)" }
set margin [expr {20 * $dbu}]
set area [lmap value [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]] {
  expr {double($value) / $dbu}
}]

save_image -area $area -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
