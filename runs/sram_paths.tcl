# Slack of the paths through the SRAM macros at one corner, for the
# integration notes: read data to the registers that capture it (setup), and
# registers to the macros' address, data, mask, select and write-enable pins
# (setup and hold).
#
#   STAGE_IN=final.odb HANDOFF_DIR=handoff CORNER=ss_100C_1v60 \
#     <layout tool> -exit runs/sram_paths.tcl
#
# Timing is the func mode with the hand-off SPEF of the corner. The macros
# have a typical view only, which the SDC derates by 10% both ways, so every
# figure is an estimate. A group without a constrained path stops the script.
source flow/settings.tcl
foreach name {STAGE_IN HANDOFF_DIR CORNER} {
  if {![info exists ::env($name)]} { error "sram_paths: $name is not set" }
}
set corner $::env(CORNER)
set spef $::env(HANDOFF_DIR)/${design_top}_$corner.spef
if {![file exists $spef]} { error "sram_paths: $spef is missing" }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef

set macros [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {![llength $macros]} { error "sram_paths: no $sram_master in the design" }
set read_pins [get_pins -of_objects $macros -filter "direction == output"]
set input_pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[regexp {/(addr|din|wmask|csb|web)[01]?(\[\d+\])?$} [get_full_name $pin]]} { lappend input_pins $pin }
}
proc worst {side args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [expr {[$end slack] * 1e9}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
    }
  }
  if {$worst eq ""} { error "sram_paths: no constrained path for [lrange $args 0 0]" }
  return $worst
}
foreach {label side args} [list \
  "read data to the capture registers, setup" max [list -through $read_pins] \
  "registers to the SRAM inputs, setup" max [list -to $input_pins] \
  "registers to the SRAM inputs, hold" min [list -to $input_pins]] {
  lassign [worst $side {*}$args] slack from to
  puts [format "sram_paths: %s %-44s %+.2f ns, %s to %s" $corner $label $slack $from $to]
}
