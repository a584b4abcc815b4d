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

![Routed block](runs/layout_final.png)

The picture shows the routed block of the first full pass (`make picture` with PICTURE_ROUTING set): the lag line in
the north row and the polyphase history, moving-sum window and timing histogram in the south row of the west half,
the three hold-buffer macros in the east column, and the core logic in the middle band.

## Status

The block is **not signed off**. The first full pass has taken it through scan insertion, the planned clock trees,
routing and GDS, and the full sign-off has run on the routed database in both modes
([runs/first_pass.rst](runs/first_pass.rst)). Sign-off reports SIGNOFF FAIL. The open items are east-lane timing
under the timer's view of the forwarded clock, hold of functional paths between trees in shift mode, slew on the
test_mode net and SRAM output loads, and one gate-level bench run that leaves shift mode. Each is listed with its
figure in [signoff/pending](signoff/pending) and below. The RTL is frozen at commit 5149cf7.

| Target (the specification's) | Measured | Run | Commit |
|---|---|---|---|
| core_clk 12.5 ns, setup at ss 1.60 V 100 C | registers +0.842 ns at ss with extracted parasitics (0.4 ns uncertainty, 5% derate); the east ports miss, -0.408 ns, see pending | [first pass](runs/first_pass.rst) | b84042f |
| Hold at ss and ff, 50 ps uncertainty | registers +0.601 ns at ss and +0.138 ns at ff in func; east ports -0.598 ns at ss and shift-mode paths between trees -0.336 ns at ss, see pending | [first pass](runs/first_pass.rst) | b84042f |
| core_clk skew 0.6 ns, insertion 3.5 ns | 0.402 ns and 3.449 ns at ss, with sign-off's parasitics (`make clock-report`) | [first pass](runs/first_pass.rst) | b84042f |
| rx_clk at the capture flops, skew 0.5 ns, insertion 3.0 ns | 0.312 ns and 1.279 ns at ss | [first pass](runs/first_pass.rst) | b84042f |
| West capture delays within 0.8 ns across lanes | 0.306 ns (late) and 0.330 ns (early) over both edges at ss; 0.007 ns within one edge (`make lane-skew`) | [first pass](runs/first_pass.rst) | b84042f |
| East lanes within 0.6 ns of tx_clk | -0.411 to +0.288 ns at ss, -0.129 to +0.064 ns at ff, each lane against the tx_clk stage on its own edge (`make lane-skew`); sign-off's timing of the same ports misses, see pending | [first pass](runs/first_pass.rst) | b84042f |
| Latency 1,408 rx_clk periods at eight core_clk phases, gate level | 1,408 for every word at all eight phases, at ss and ff, with SDF from sign-off's parasitics (`make gate-latency`); Icarus runs no timing checks | [first pass](runs/first_pass.rst) | b84042f |
| Throughput, core_clk cycles per sample, at most 2.0 | 2.000 | sign-off bench, `+test=workload` | b84042f |
| Static IR drop 3% per rail, 8 mW per SRAM | VDD 0.30% (5.34 mV), VSS 0.27% (4.77 mV), fed at the strap ends on all four edges | [first pass](runs/first_pass.rst) | b84042f |
| Signals on met1 to met4, grid on met4 and met5 | routed on met1 to met4; sign-off's routing check passes | [first pass](runs/first_pass.rst) | b84042f |
| About 38,000 placed cells | 58,185 instances in the final netlist (1,358 of them antenna diodes, eight macros) and 48,027 after synthesis, at 16 channels, the fewest the specification allows | [first pass](runs/first_pass.rst) | b84042f |
| Outline about 2.5:1 at 46% starting utilization | 3,354.3 x 1,523.2 um die (2.2:1, since the hold-buffer column sets the height) at 46.0%; 48.4% at the end (`make utilization`) | [first pass](runs/first_pass.rst) | b84042f |

The routed database of the first pass was placed before commit 5e5b1df moved the west capture flops to the core's
edge (one capture flop stood 30.7 um from its pin against the plan's 30 um), and its net names were corrected by
flow/names.tcl after the flow. A rebuild from the current files differs from it in those two points.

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
lock,design,bench,coverage,mutants` (eleven bench runs of about 11 s together; 99.9% of lines and 99.6% of branches;
28 of 30 mutants caught over all modules and 17 of 20 in control logic), the proof of the east lanes' edge pairing
(tests/formal/east_pairing.sby, also run on a planted fault), the flow through placement with scan (which stops on
an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, and the floorplan, scan and utilization checks, each also run on planted faults
(tests/cases/) where it must fail. CI runs it through `.ci/run` on a clean checkout; it took 33 minutes on
this machine, most of it in global placement.

`make signoff` builds everything to GDS, runs `signoff run signoff/iex.toml`, and then the project's own checks
(`make checks`): the clock skew and insertion report, the per-lane skew report, utilization against the
floorplan, the scan shift simulation through all eight chains, the four-state reset simulation in Icarus and the
gate-level latency at eight core_clk phases with delays from sign-off's parasitics. `make handoff` writes the
hand-off views (GDS, abstract LEF, one timing model per corner, netlist, SPEF and both SDCs) to build/handoff.
Build results go to `build/`, which is not part of the repository.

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
