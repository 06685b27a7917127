# Packetizer constraints, func mode

# core_clk
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# cfg_clk
# core_clk divided by two outside the block, so each rising edge lines up with
# a core_clk edge at the pins. Paths between the two are timed as synchronous.
create_clock -name cfg_clk -period 25.0 -waveform {0 12.5} [get_ports cfg_clk]
set_clock_uncertainty -setup 0.75 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# bc_clk
create_clock -name bc_clk -period 21.333 [get_ports bc_clk]
set_clock_uncertainty -setup 0.64 [get_clocks bc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks bc_clk]

# Test controls
# Both are low in func. Holding them keeps the scan muxes, the clock gates'
# test enables and the reset bypass out of the functional paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {core_clk cfg_clk bc_clk core_rst_n cfg_rst_n bc_rst_n scan_en test_mode scan_in[*] scan_out[*]}]
set_load 0.010 [get_ports csi_*]
set_load 0.020 [get_ports lane*]
set_load 0.020 [get_ports bc_rx_*]
set_load 0.030 [get_ports axi_*]
set_load 0.030 [get_ports tun_*]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so the macros get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Slew limit
# OpenSTA takes a slew limit only on the design, clocks and ports. This one
# stands for the SRAM address and mask pins too, whose Liberty limit of
# 0.04 ns lies below what any cell drives.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# West edge, CSI-2 ingress
set core [at_mean_arrival core_clk]
set csi_inputs [get_ports {csi_data[*] csi_keep[*] csi_last csi_valid}]
set_input_delay {*}$core -max 5.0 $csi_inputs
set_input_delay {*}$core -min 0.0 $csi_inputs
set_output_delay {*}$core -max 5.0 [get_ports csi_ready]
set_output_delay {*}$core -min 0.0 [get_ports csi_ready]

# East edge, PHY lanes
set_output_delay {*}$core -max 6.25 [get_ports {lane0_data[*] lane1_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {lane0_data[*] lane1_data[*]}]

# East edge, back channel
# The CDR sends clock and data together, so the budget counts from the bc_clk pin.
set_input_delay -clock bc_clk -max 9.6 [get_ports bc_rx_*]
set_input_delay -clock bc_clk -min 0.0 [get_ports bc_rx_*]

# South edge, bridge tunnel
set tunnel_inputs [get_ports {tun_cmd_ready tun_rsp_valid tun_rsp_data[*]}]
set tunnel_outputs [get_ports {tun_cmd_valid tun_cmd_data[*] tun_rsp_ready}]
set_input_delay {*}$core -max 6.8 $tunnel_inputs
set_input_delay {*}$core -min 0.0 $tunnel_inputs
set_output_delay {*}$core -max 6.8 $tunnel_outputs
set_output_delay {*}$core -min 0.0 $tunnel_outputs

# South edge, AXI4-Lite
set cfg [at_mean_arrival cfg_clk]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$cfg -max 13.75 $axi_inputs
set_input_delay {*}$cfg -min 0.0 $axi_inputs
set_output_delay {*}$cfg -max 13.75 $axi_outputs
set_output_delay {*}$cfg -min 0.0 $axi_outputs

# Reset ports
# A reset asserts at once and is released through the reset synchronizer of
# its own clock (the bc_clk one also reaches a core_clk synchronizer), so its
# port has no clock. The bound keeps the port's wire within one core_clk period.
set reset_ports [get_ports {core_rst_n cfg_rst_n bc_rst_n}]
set_max_delay 12.5 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# bc_clk crossings
# bc_clk is asynchronous to core_clk. Every path between them ends on a
# two-stage synchronizer or is a command FIFO word that is read only after its
# Gray-coded pointer has passed one, so each path is bounded to one core_clk
# period and not checked for hold.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks bc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks bc_clk] -to [get_clocks core_clk]

# The same bound holds the read pointer and the synchronized core reset on
# their way into bc_clk.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bc_clk]

# cfg_clk has no functional path into bc_clk. The one path between them runs
# from a scan chain's lockup latch into the first bc_clk flop of the chain's
# next stretch, which only shift mode uses, so it gets the bound of the other
# bc_clk crossings.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks bc_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks bc_clk]

# Scan ports
# In func the scan inputs reach only scan muxes that scan_en holds on their
# functional input, and the scan outputs carry nothing. Their paths are only
# bounded.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 12.5 -ignore_clock_latency -to [get_ports {scan_out[*]}]
