# Port slacks of the block in a wrapper, from its Liberty view or flat
source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
set corner $::env(VIEW_CORNER)
set how $::env(TIMING)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

# The chip derates the block's delay arcs as it derates its own cells. The
# view's checks already hold the block's on-chip variation.
if {$how eq "model"} {
  read_lef $handoff/$design_top.lef
  read_liberty $handoff/${design_top}_$corner.lib
  read_verilog $work/wrapper.v
  link_design ${design_top}_top
  read_sdc $work/wrapper.sdc
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
} else {
  read_liberty $sram_lib
  read_verilog $handoff/$design_top.v
  read_verilog $work/wrapper.v
  link_design ${design_top}_top -hier
  read_sdc $work/wrapper.sdc
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram_master]
  read_spef -path u_block $handoff/${design_top}_$corner.spef
}

# Worst setup and hold slack of each data port
set out [open $work/${how}_$corner.txt w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {_clk$|_rst_n$|^scan_|^test_mode$} $name]} continue
  foreach kind {max min} {
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $kind]
    } else {
      set ends [find_timing_paths -to $port -path_delay $kind]
    }
    set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
    puts $out "$name $kind $slack"
  }
}
close $out
