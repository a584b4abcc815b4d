# Cochem-IEX

Cochem-IEX is the 5G NR interference excisor in the digital receiver of an FMCW radar altimeter. It takes the
dechirped IF from the AFE as complex 12-bit samples at 30.72 MS/s on a DDR link at its west edge, splits it into
16 channels with a 4-tap polyphase filter and a streaming FFT, detects NR symbols by their cyclic prefix, tracks
the emission's timing and its path across the channels, and replaces the channel samples that the emission hits
with clean samples from the same channel. The channel samples leave on a DDR link at the east edge exactly 1,408
rx_clk periods after the matching input sample entered. A host configures the block over a four-phase register
port at the north edge.

The block is one flat level, `iex` (top module `iex_top`), in sky130hd with an 80 MHz core clock, eight OpenRAM
macros, five clocks (rx_clk, tx_clk, core_clk, reg_clk, scan_clk) and two modes (func and shift). It is specified
in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst); the review table is
[doc/design_review.rst](doc/design_review.rst).

![Placed trial netlist](runs/layout_place.png)

The picture shows the placed trial netlist (commit caad6f5, `make picture`): the lag line in the north row and the polyphase history, moving-sum
window and timing histogram in the south row of the west half, the three hold-buffer macros in the east column,
and the core logic in the middle band.

## Status

The block is **not signed off**. The full RTL, the testbench, the constraints of both modes and the flow through
placement are in place. Clock trees, scan stitching, routing, GDS and the full sign-off run are the next work; a
trial with the stock tree builder ([runs/cts_trial.rst](runs/cts_trial.rst)) shows why the planned clock
structure is needed.
Open items, each with its figure, are listed in [signoff/pending](signoff/pending) and in the table below.

| Target (the specification's) | Measured | Run | Commit |
|---|---|---|---|
| core_clk 12.5 ns, setup at ss 1.60 V 100 C | WNS +2.27 ns after placement (ideal clocks, 0.4 ns uncertainty, 5% derate) | [placement](runs/placement.rst) | caad6f5 |
| rx_clk 32.552 ns, reg_clk 50 ns | rx_clk +2.28 ns, reg_clk +23.99 ns after placement (ideal clocks) | [placement](runs/placement.rst) | caad6f5 |
| East lanes within 0.6 ns of tx_clk | -1.19 ns after placement with ideal clocks; the tree is not built yet, open | [placement](runs/placement.rst) | caad6f5 |
| Throughput, core_clk cycles per sample, at most 2.0 | 2.000 | sign-off bench, `+test=workload` | caad6f5 |
| Latency 1,408 rx_clk periods, every run | 1,408 (min and max over all runs) | sign-off bench | caad6f5 |
| About 38,000 placed cells | 53,906 placed at 16 channels (48,193 after synthesis; 56,750 after synthesis at 32) | [trial synthesis](runs/trial_synthesis.rst), [placement](runs/placement.rst) | caad6f5 |
| Outline about 2.5:1 at 46% starting utilization | 3,364.9 x 1,523.2 um die at 46.0%; 2.2:1, since the hold-buffer column sets the height | [placement](runs/placement.rst) | caad6f5 |
| Skew and insertion of core_clk (0.6 ns, 3.5 ns) and rx_clk at the capture flops (0.5 ns, 3.0 ns) | not measured yet | | open |
| West capture spread 0.8 ns, per-lane skew report | not measured yet | | open |
| Static IR drop 3% per rail | not measured yet | | open |
| Signals on met1 to met4, grid on met4 and met5 | set in the flow (MAX_ROUTING_LAYER met4), held by the floorplan check | `make check-floorplan` | open until routed |

The channel count is 16. The plan's 32 channels gave 56,750 cells at synthesis against the planned 38,000, and
the specification lets the count move to the value whose placed count lies nearest that figure; see
[runs/trial_synthesis.rst](runs/trial_synthesis.rst).

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off (only `SIGNOFF PASS` is signed
off), and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, Python 3 with NumPy, and the sky130A PDK with the sky130 SRAM macros in `$PDK_ROOT`. `.ci/run` installs
the Debian packages that the scripts use beside these tools.

## Building and testing

The test command is

    make ci

It runs the reference model's unit tests and its vector check, `signoff run signoff/iex.toml --only
lock,design,bench,mutants` (eleven bench runs of about 10 s together; 28 of 30 mutants caught over all modules
and 17 of 20 in control logic), the flow through placement (which
stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, and the floorplan and scan target check, which is also run on planted faults
(tests/cases/floorplan_fault.tcl, tests/cases/constraint_fault.sdc) and must fail there. CI runs it through
`.ci/run` on a clean checkout; it takes about 30 minutes, most of it in global placement. `make place` builds the placed database, and `make bench` runs the testbench under
sign-off alone. Build results go to `build/`, which is not part of the repository.

The reference model regenerates the test vectors with `python3 model/make_cases.py`, and its own unit tests run
with `python3 -m unittest discover -s model/tests`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and the SRAM simulation models |
| model/ | the bit-exact reference model, scenario generators and the generators of the ROM tables |
| tests/cases/ | vectors written by model/make_cases.py |
| constraints/ | one SDC per mode |
| flow/ | the flow's configuration and its Tcl scripts (floorplan, power grid, taps, placement, clock) |
| signoff/ | the sign-off configuration, the specification's limits and the open items |
| doc/ | specification, interface and review table |
| runs/ | the table of runs and the record of each run that decided something |
