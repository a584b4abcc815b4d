# core_clk
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# rx_clk
create_clock -name rx_clk -period 32.552 [get_ports rx_clk]
set_clock_uncertainty -setup 1.0 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# tx_clk, the east branch of rx_clk forwarded through a delay cell, an xor and the output buffer
create_generated_clock -name tx_clk -source [get_ports rx_clk] -divide_by 1 [get_ports tx_clk]
set_clock_uncertainty -setup 0.05 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]

# reg_clk
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.5 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# functional mode
# test_mode low selects the functional clock at each tree root and the synchronized resets
set_case_analysis 0 [get_ports test_mode]
# scan_en low leaves each clock gate to its unit enable
set_case_analysis 0 [get_ports scan_en]
# scan_clk is stopped outside shift mode
set_case_analysis 0 [get_ports scan_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
# the SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# slew
# The SRAMs' address and mask pins carry a 0.04 ns limit that no cell meets. The whole block is held to the
# 0.5 ns that their Liberty gives every other macro input.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# west, at the pin, on both rx_clk edges
set west_inputs [get_ports {rx_data[*] rx_sweep}]
set_input_delay -clock rx_clk -max 12.276 $west_inputs
set_input_delay -clock rx_clk -min 4.0 $west_inputs
set_input_delay -clock rx_clk -clock_fall -max 12.276 -add_delay $west_inputs
set_input_delay -clock rx_clk -clock_fall -min 4.0 -add_delay $west_inputs

# east, at the pin, on both tx_clk edges
set east_outputs [get_ports {tx_data[*] tx_frame}]
set_output_delay -clock tx_clk -max -0.6 $east_outputs
set_output_delay -clock tx_clk -min 0.6 $east_outputs
set_output_delay -clock tx_clk -clock_fall -max -0.6 -add_delay $east_outputs
set_output_delay -clock tx_clk -clock_fall -min 0.6 -add_delay $east_outputs

# The lanes are edge-aligned. A rise flop's change is checked at the tx_clk rise that it causes, and a fall flop's at the fall.
set_multicycle_path 0 -setup -rise_from [get_clocks rx_clk] -rise_to [get_clocks tx_clk]
set_multicycle_path -1 -hold -rise_from [get_clocks rx_clk] -rise_to [get_clocks tx_clk]
set_multicycle_path 0 -setup -fall_from [get_clocks rx_clk] -fall_to [get_clocks tx_clk]
set_multicycle_path -1 -hold -fall_from [get_clocks rx_clk] -fall_to [get_clocks tx_clk]
# A rise flop changes a lane only at tx_clk rises and a fall flop only at falls, so the opposite edges hold no data.
set_false_path -rise_from [get_clocks rx_clk] -fall_to [get_clocks tx_clk]
set_false_path -fall_from [get_clocks rx_clk] -rise_to [get_clocks tx_clk]

# north, at the mean reg_clk arrival
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_outside -max 20.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 22.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# scan ports
# The tester holds scan_in low outside shift mode. scan_out shows the last flop of each chain, which nobody reads in
# this mode, so each gets a quarter of its chain's clock period from the mean arrival, as in shift mode. Chains 0 and
# 1 are on rx_clk, chain 2 on reg_clk and chains 3 to 7 on core_clk.
set_case_analysis 0 [get_ports {scan_in[*]}]
set scan_rx_outside [at_mean_arrival rx_clk]
set scan_reg_outside [at_mean_arrival reg_clk]
set scan_core_outside [at_mean_arrival core_clk]
set_output_delay {*}$scan_rx_outside -max 8.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$scan_rx_outside -min 0.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$scan_reg_outside -max 12.5 [get_ports {scan_out[2]}]
set_output_delay {*}$scan_reg_outside -min 0.0 [get_ports {scan_out[2]}]
set_output_delay {*}$scan_core_outside -max 3.0 [get_ports {scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$scan_core_outside -min 0.0 [get_ports {scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# resets
# The resets are asynchronous. Each one asserts at once and is released through a synchronizer in every domain
# that it clears. All three also reach the register file and the reg side of its handshakes as levels through
# two-flop synchronizers (u_reg_level_sync), and reg_rst_n reaches the core side the same way
# (u_core_reg_level_sync). Their paths are therefore bounded, not timed against a clock. The input delays only
# give them a launch.
set_input_delay 0.0 -clock rx_clk [get_ports rx_rst_n]
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set resets [get_ports {rx_rst_n core_rst_n reg_rst_n}]
set_max_delay 12.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# crossings
# Each bound below is one core_clk period, well inside the two destination cycles that the synchronizer adds ahead of any use.
# sample FIFO write pointer, Gray coded, into core_clk
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_pins u_fifo/u_wr_gray_sync/meta*/D]
set_false_path -hold -from [get_clocks rx_clk] -to [get_pins u_fifo/u_wr_gray_sync/meta*/D]
# sample FIFO read pointer, Gray coded, into rx_clk
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_fifo/u_rd_gray_sync/meta*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_fifo/u_rd_gray_sync/meta*/D]
# FIFO words, read only after the write pointer has passed its synchronizer
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_fifo/entries*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_fifo/entries*] -to [get_clocks core_clk]
# configuration and status requests into core_clk
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins u_regs/u_core_sync/meta*/D]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins u_regs/u_core_sync/meta*/D]
# configuration and status acknowledges into reg_clk
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_regs/u_reg_sync/meta*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_regs/u_reg_sync/meta*/D]
# configuration snapshot, loaded by the core only while the synchronized request is high
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_regs/snapshot*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_regs/snapshot*] -to [get_clocks core_clk]
# status capture, loaded by the register file only on the synchronized acknowledge
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_regs/status_capture*] -to [get_clocks reg_clk]
set_false_path -hold -from [get_cells u_regs/status_capture*] -to [get_clocks reg_clk]
