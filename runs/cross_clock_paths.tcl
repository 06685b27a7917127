# Setup and hold slack of the paths between cfg_clk and core_clk at one corner
#
#   DEF=final.def HANDOFF_DIR=handoff CORNER=ff_n40C_1v95 openroad -exit runs/cross_clock_paths.tcl
#
# Timing is the func mode with the hand-off SPEF of the corner.
source flow/settings.tcl
foreach name {DEF HANDOFF_DIR CORNER} {
  if {![info exists ::env($name)]} { error "cross_clock_paths: $name is not set" }
}
set corner $::env(CORNER)
set spef $::env(HANDOFF_DIR)/${design_top}_$corner.spef
if {![file exists $spef]} { error "cross_clock_paths: $spef is missing" }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef

# Worst path of each direction and check
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
  foreach side {max min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "cross_clock_paths: no $side path from $from to $to" }
    set end [lindex $ends 0]
    puts [format "cross_clock_paths: %s %-8s to %-8s %s %+.3f ns, %s to %s" $corner $from $to \
      [expr {$side eq "max" ? "setup" : "hold "}] [expr {[$end slack] * 1e9}] \
      [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
  }
}
