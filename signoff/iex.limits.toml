kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 1.0]

# jitter is common to the forwarded clock and the east lanes
[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
uncertainty_ns = [0.05, 0.05]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.05]

# valid from 4.0 ns before to 4.0 ns after each rx_clk edge at the pins
[[timing.port]]
name = ["rx_data*", "rx_sweep"]
modes = ["func"]
input_ns = [4.0, 12.276]
both_edges = true
against = "pin"

# each lane within 0.6 ns of the tx_clk edge at the pins
[[timing.port]]
name = ["tx_data*", "tx_frame"]
modes = ["func"]
output_ns = [0.6, -0.6]
both_edges = true
against = "pin"

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0 }

[[goal]]
figure = "bench_core_cycles_per_sample"
max = 2.0

[[goal]]
figure = "bench_min_latency_rx_periods"
min = 1408

[[goal]]
figure = "bench_max_latency_rx_periods"
max = 1408

# outline at 46% starting utilization: the synthesized cell and macro area over 0.46 gives a core of about
# 5.02e6 um2 at 16 channels; the die adds the row-aligned margin of at most 2.5%
[[goal]]
figure = "die_area_um2"
max = 5150000
