# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.4 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode
# test_mode high selects scan_clk at every tree root and drives each reset straight from its pin
set_case_analysis 1 [get_ports test_mode]
# scan_en high opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# the functional clocks are stopped while the chains shift
set_case_analysis 0 [get_ports {rx_clk core_clk reg_clk}]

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
set scan_outside [at_mean_arrival scan_clk]

# scan ports, a quarter of the period each side
set_input_delay {*}$scan_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports, which the tester holds or ignores during shift, with the same budgets
set functional_inputs [get_ports {rx_data[*] rx_sweep reg_req reg_write reg_addr[*] reg_wdata[*]}]
set functional_outputs [get_ports {tx_clk tx_data[*] tx_frame reg_ack reg_rdata[*]}]
set_input_delay {*}$scan_outside -max 10.0 $functional_inputs
set_input_delay {*}$scan_outside -min 0.0 $functional_inputs
set_output_delay {*}$scan_outside -max 10.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0 $functional_outputs

# resets
# The tester holds the resets inactive while the chains shift. They reach every register's asynchronous
# reset in this mode and the first flops of the level synchronizers, so their paths are bounded to half a
# period, not timed against scan_clk. The input
# delay only gives them a launch.
set resets [get_ports {rx_rst_n core_rst_n reg_rst_n}]
set_input_delay 0.0 -clock scan_clk $resets
set_max_delay 20.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
