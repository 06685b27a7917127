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
