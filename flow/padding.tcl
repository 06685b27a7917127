# Placement padding, sourced by every stage that legalizes

# conb_1 keeps a site free on each side and and2_0 one on its left: beside
# some cells their nitride poly cuts break npc.2 (run record 16).
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $left_padded_cells -left 1

# The read-ahead slot registers, 3,072 flops beside the east SRAMs, left the
# last track of global-route overflow in every trial of run record 19: their
# pins and the stream mux's inputs crowd the same gcells. A site on each side
# spreads their pins.
set read_ahead {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string first $read_ahead_marker $name] >= 0 && [string first word_stored $name] >= 0} {
    lappend read_ahead $name
  }
}
if {![llength $read_ahead]} { error "padding: no read-ahead register in the design" }
set_placement_padding -instances [get_cells $read_ahead] -left $read_ahead_padding -right $read_ahead_padding

# The frame scheduler's registers stand in the densest part of the east
# column, among the ECO logic, where the last tracks of global-route overflow
# fell (run record 34). A site on each side thins the region out.
set scheduler {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first $scheduler_marker [$inst getName]] == 0} { lappend scheduler [$inst getName] }
}
if {![llength $scheduler]} { error "padding: no scheduler register in the design" }
set_placement_padding -instances [get_cells $scheduler] -left $scheduler_padding -right $scheduler_padding
