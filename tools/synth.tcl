# Packetizer synthesis: gatesyn tools/synth.tcl OUT_DIR RTL_FILES...
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
source flow/settings.tcl
set_thread_count $::env(THREADS)

# Views
# The slow corner goes first, since the first library sets the units. The
# LEFs give the wires of the process in place of a wire load model.
read_liberty $slow_lib
read_liberty $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
flow_source $rc_file

# Registers
# The equivalence check and the sign-off logic checks pair registers by name,
# so every register keeps its name and polarity, and none is joined to
# another or dropped for being constant. The reset synchronizers assert on a
# clock edge, so every register is unknown for two clocks after power-up;
# -needed_arms makes the gates give the RTL's value where a choice's arms
# agree (the framer's SRAM inputs, FLOW-064).
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# Cells
set_dont_use $dont_use_cells
set_tie_cells -high [list $tie_cell HI] -low [list $tie_cell LO]

# Design
set parameters {}
if {[info exists ::env(STREAMS)]} { set parameters [list -parameter STREAMS=$::env(STREAMS)] }
read_rtl -top $design_top {*}$parameters {*}$rtl_files
read_sdc -read_dir /opt/signoff $func_sdc

# Scheduler
# The ECOs need 1.5 ns of setup slack left in the scheduler's grant loop.
# Synthesis keeps 4.5 ns there, since placement and repair take back more
# than half of it.
set_path_margin 4.5 -from [get_cells u_frame_scheduler.*] -to [get_cells u_frame_scheduler.*]

# Clock gates
# The RTL places its own gates, with the test enable on scan_en, and they stay
# even where an enable is constant. No gate is inferred: an inferred one gets
# its test enable tied low, which would stop the shift clock of its registers.
set gates [get_cells -filter "ref_name =~ ${clock_gate_cell}*" *]
if {[llength $gates]} { set_dont_touch $gates }
set_clock_gating -off

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$design_top.v
