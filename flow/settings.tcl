# Packetizer layout settings, by stage

# Design
set design_top packetizer
set build_dir build/packetizer
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Views
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $build_dir/views/sky130_fd_sc_hd.lef
set slow_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_lef $build_dir/views/$sram_master.lef
set sram_lib $build_dir/views/${sram_master}_TT_1p8V_25C.lib
set rc_file $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set func_sdc constraints/packetizer_func.sdc

# Cells
# Scan flops come only from the scan swap, and the probe and low-power cells
# need supplies or layers that this block does not have.
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set left_padded_cells sky130_fd_sc_hd__and2_0
set read_ahead_marker u_stream_buffer.g_slot
set read_ahead_padding 1
set scheduler_marker u_frame_scheduler.
set scheduler_padding 1
set site unithd

# Synthesis
set clock_period 12.5
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_1

# Floorplan
# Sizes in um. The core starts one grid step inside the die, so the 6.9 um
# grid counts alike from die and core. The die is the outline frozen at RTL
# freeze.
set die_width 1939.36
set die_height 1452.68
set target_utilization 0.48
set max_aspect 1.4
set grid_step 6.9
set core_margin 6.9
set top_edge_offset 0.8
set row_pitch_steps 67
set west_channel 60.0
# The middle channel puts the east SRAM column a whole number of met4
# pitches east of the west column, so their pins sit alike on the tracks.
set middle_channel 58.42
set min_east_column 400.0
set halo 4.0
set tap_distance 14.0
set channel_density 25
set west_density 35
set mouth_depth 60.0
set mouth_reach 25.0
set read_strip_band 5.44
set strip_density 40

# Pins
# Each group takes a stretch of its edge, as a share of the edge from its
# lower or left end.
set pin_groups {
  west  {csi_*}                                   0.30 0.70
  east  {lane0_data*}                             0.55 0.80
  east  {lane1_data*}                             0.30 0.55
  east  {core_clk}                                0.52 0.53
  east  {bc_clk bc_rx_*}                          0.08 0.14
  south {axi_*}                                   0.775 0.875
  south {cfg_clk cfg_rst_n core_rst_n bc_rst_n}   0.875 0.885
  south {scan_en test_mode scan_in* scan_out*}    0.885 0.905
  south {tun_*}                                   0.905 0.985
}
set pin_layer(west) met3
set pin_layer(east) met3
set pin_layer(south) met2
set pin_layer(north) met2

# Power grid
set rail_width 0.48
set strap_layer met4
set strap_width 1.6
set strap_pitch 50.6
set east_strap_step 2
set rail_tie_step 8
set min_column_clearance 3.0
# Least gap from a core strap to an SRAM's top-edge met4 signal pin (flow/pdn.tcl)
set min_edge_pin_clearance 0.3
set channel_strap_layer met3
set channel_strap_width 1.2

# Global placement
set signal_layers met1-met4
set place_density 0.60
# Buffer of the core reset's branch to the registers west of the east column
set reset_branch_cell sky130_fd_sc_hd__buf_16
set eco_room_padding 0
# ECO reserve: one free stretch of a row in every square of this pitch (um)
# that holds a register of the ECO logic, wide enough for a scan flop
set eco_reserve_pitch 30.0
set eco_reserve_sites 26
# and one beside each clock gate that clocks only registers of the ECO logic,
# at most this many rows above or below the gate and within this reach (um)
# of its middle, beyond the stretch's own width (flow/eco_room.tcl)
set gate_room_rows 2
set gate_room_reach 12.0
set setup_margin 0.0
set routing_adjustment 0.2
set upper_routing_adjustment 0.0
set route_fanout_limit 1000

# Clock trees
# cfg_clk is delayed at its root by these buffers until its mean arrival is
# within one step of core_clk's.
set clock_balance_cell sky130_fd_sc_hd__clkbuf_2
set clock_balance_step 0.15
# Slew aim at register clock pins, slow corner; about 130 ps at the typical
set clock_slew_aim 0.2
# Delay of the ready registers' clocks, about 0.3 ns at the slow corner
set useful_skew_cell sky130_fd_sc_hd__clkdlybuf4s15_1
