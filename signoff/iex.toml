include = ["signoff/iex.limits.toml", "signoff/iex.sources.toml"]
design = "design.json"
# about 60,000 cells and eight SRAMs, flat
patience = 4
# power on the workload's window at the clock periods of the SDC, fed at the points in signoff/iex.sources.toml
power.mode = "func"
power.from_ns = "power_window_start_ns"
power.to_ns = "power_window_end_ns"

# stage = "3_place" judges the logic of the placed database while the layout is unfinished, and variant
# names a flow variant of the same design (FLOW_VARIANT)
[vars]
stage = "6_final"
variant = "base"

[files]
synth = "build/flow/results/sky130hd/iex/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/iex/$variant/$stage.odb"
gds = "build/flow/results/sky130hd/iex/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iex_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iex_shift.sdc"]

# port budgets in shift mode, a quarter of the scan_clk period each side
[[timing.port]]
name = ["scan_in*", "rx_data*", "rx_sweep", "reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*", "tx_clk", "tx_data*", "tx_frame", "reg_ack", "reg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# scan_out in functional mode, which shows each chain's last flop and is not read; a quarter of the core_clk period
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.0]

# SRAMs, with gate areas on their input pins for the antenna rule
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = [
  "u_detector/u_lag_lo/u_macro/addr0", "u_detector/u_lag_lo/u_macro/addr1", "u_detector/u_lag_lo/u_macro/wmask0",
  "u_detector/u_lag_hi/u_macro/addr0", "u_detector/u_lag_hi/u_macro/addr1", "u_detector/u_lag_hi/u_macro/wmask0",
  "u_detector/u_movsum/u_macro/addr0", "u_detector/u_movsum/u_macro/addr1", "u_detector/u_movsum/u_macro/wmask0",
  "u_polyphase/u_branch/u_macro/addr0", "u_polyphase/u_branch/u_macro/addr1", "u_polyphase/u_branch/u_macro/wmask0",
  "u_timing/u_histogram/u_macro/addr0", "u_timing/u_histogram/u_macro/addr1", "u_timing/u_histogram/u_macro/wmask0",
  "u_hold0/u_macro/addr0", "u_hold0/u_macro/addr1", "u_hold0/u_macro/wmask0",
  "u_hold1/u_macro/addr0", "u_hold1/u_macro/addr1", "u_hold1/u_macro/wmask0",
  "u_hold2/u_macro/addr0", "u_hold2/u_macro/addr1", "u_hold2/u_macro/wmask0",
]
reason = "the SRAM views limit these pins to 0.04 ns, which no cell drives; the SDC holds them to the 0.5 ns of the other macro inputs"

[[timing.offset]]
name = ["u_rx/rise_data*", "u_rx/rise_sweep*", "u_rx/fall_data*", "u_rx/fall_sweep*"]
reason = "west capture flops, timed against rx_clk at the pin; the trunk to the east branch pulls the mean arrival of rx_clk about 1 ns away from them"

[[timing.offset]]
name = ["u_tx/*u_data_out/rise_q*", "u_tx/*u_data_out/u_fall_flop", "u_tx/u_frame_out/rise_q*", "u_tx/u_frame_out/u_fall_flop"]
reason = "east launch flops, timed against tx_clk at the pin; they hang on the east leaf, about 1 ns away from the mean arrival of rx_clk"

[[timing.offset]]
name = ["u_tx/capture_slot*"]
reason = "the hold buffer's read-slot register, clocked on the falling edge of the rx_clk east branch with the east launch flops; in shift mode its first bit starts scan chain 1 from scan_in[1], about 1.5 ns after the mean arrival of scan_clk, which the west and core trees pull toward the pin"

[[timing.offset]]
name = ["u_rx_east_rst_sync/*"]
reason = "the east branch's reset synchronizer, fed from the rx_rst_n pin and clocked on the east branch, about 1.5 ns after the mean arrival of rx_clk, which the west capture flops pull toward the pin"

# crossings
# The top bit of a Gray count equals that of its binary count, and synthesis keeps one register for both.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo/wr_gray", "u_fifo/wr_bin[3]"]
reason = "sample FIFO write pointer, Gray coded, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo/rd_gray", "u_fifo/rd_bin[3]"]
reason = "sample FIFO read pointer, Gray coded, into the west rx_clk branch"

[[crossing]]
scheme = "qualified"
from = ["u_fifo/entries"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/cfg_req", "u_regs/status_req"]
reason = "configuration and status requests, four-phase, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/cfg_ack", "u_regs/status_ack"]
reason = "configuration and status acknowledges, four-phase, into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs/snapshot"]
reason = "configuration words, held while the request is high and loaded by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs/status_capture"]
reason = "status words, held while the acknowledge is high and loaded by the register file on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["rx_rst_n"]
to = ["u_tx_clear_sync/meta"]
reason = "the transmitter's clear, a level from the rx_rst_n pin synchronized into the east rx_clk branch"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode takes every reset straight from its pin, past its synchronizer; the tester holds them inactive"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through a synchronizer in every domain that they clear"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by the tester for the whole of each mode"

# structure
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are word aligned, so the byte address's two low bits are ignored"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow"

# hand-off views
# The committed timing models (views/, written by flow/timing_model.tcl through make timing-model and copied by
# make handoff) must equal the ones that make handoff builds from the final database.
[[rebuilt]]
committed = "views/iex_top_*.lib"
built = "build/handoff/iex_top_*.lib"
