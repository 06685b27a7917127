# Packetizer constraints, shift mode

# Clocks
# The tester runs all three clocks from one 25 MHz source while it shifts, so
# they are timed together.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
create_clock -name bc_clk -period 40.0 [get_ports bc_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Shift holds scan_en and test_mode high. The scan muxes then take the chain,
# the clock gates stay open and each reset port drives its registers directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds every reset released while it shifts.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n bc_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {core_clk cfg_clk bc_clk core_rst_n cfg_rst_n bc_rst_n scan_en test_mode}]
set_load 0.030 [get_ports {scan_in[*] scan_out[*]}]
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

# Scan chains
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# The tester neither drives nor observes these while it shifts, so their
# paths are only bounded to one shift cycle.
set functional_inputs [get_ports {csi_* bc_rx_* axi_* tun_*} -filter "direction == input"]
set functional_outputs [get_ports {csi_* lane* axi_* tun_*} -filter "direction == output"]
set_max_delay 40.0 -ignore_clock_latency -from $functional_inputs
set_max_delay 40.0 -ignore_clock_latency -to $functional_outputs

# bc_clk crossings
# A chain changes domain only through a lockup latch, which holds its data for
# half a cycle, and the functional crossings capture nothing while the chains
# shift. The paths between bc_clk and core_clk are bounded and not checked for
# hold.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks bc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks bc_clk] -to [get_clocks core_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bc_clk]
