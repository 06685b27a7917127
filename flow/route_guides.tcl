# Global route guides of a saved stage, one line a guide: layer and box in nm
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set out [open $::env(GUIDES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer eq "li1"} continue
    set box [$guide getBox]
    puts $out "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
