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

![Placed block](runs/layout_place.png)

The picture shows the placed block of the current design (`make picture`): the lag line in the north row, the
polyphase history, moving-sum window and timing histogram in the south row of the west half, the hold buffer in the
east (u_hold2 and u_hold0 side by side over the south edge channel, u_hold1 over u_hold0 across the read channel),
and the core logic in the middle band.

## Status

The block is **not signed off**, and the current design has **no routed layout**. The first full pass routed an
earlier design and ran the full sign-off on it, with SIGNOFF FAIL ([runs/first_pass.rst](runs/first_pass.rst)). The
closure pass ([runs/closure.rst](runs/closure.rst)) changed the causes of its misses: tx_clk is now forwarded as a
clock path, u_hold2 stands beside u_hold0 so that the outline is 2.47 to 1, test_mode, scan_en and scan_in have
buffer trees, every SRAM output has a buffer, and hold is repaired in both modes. Its run of record, `make gds` in a
clean checkout, stopped in global routing with 133 overflows around the hold buffer. Every open item is in
[signoff/pending](signoff/pending) with its figure. The RTL changed after the freeze at 5149cf7, in the east output
stage (commit eb63fcd), because sign-off's report traced tx_clk through the old stage's falling flop.

| Target (the specification's) | Measured | Run | Commit |
|---|---|---|---|
| core_clk 12.5 ns, setup at ss 1.60 V 100 C | not timed on the current design after routing; first pass (old design): registers +0.842 ns at ss | [closure](runs/closure.rst), [first pass](runs/first_pass.rst) | b84042f |
| Hold at ss and ff, 50 ps uncertainty | current design after hold repair, placement parasitics: +0.15 ns at ff (func); shift mode repaired at ss and ff | [closure](runs/closure.rst) | a2eb53b |
| core_clk skew 0.6 ns, insertion 3.5 ns | 0.438 ns and 3.381 ns at ss after the tree, placement parasitics (`flow/clock_report.tcl` on 4_cts.odb) | [closure](runs/closure.rst) | a2eb53b |
| rx_clk at the capture flops, skew 0.5 ns, insertion 3.0 ns | 0.320 ns and 1.286 ns at ss after the tree, placement parasitics | [closure](runs/closure.rst) | a2eb53b |
| West capture delays within 0.8 ns across lanes | not measured on the current design; first pass 0.33 ns at ss | [first pass](runs/first_pass.rst) | b84042f |
| East lanes within 0.6 ns of tx_clk at every corner | not measured on the current design; `make lane-skew` reports every lane and edge at ss, tt and ff | [closure](runs/closure.rst) | e2a3ca5 |
| Latency 1,408 rx_clk periods at eight core_clk phases, gate level | 1,408 in every RTL bench run; gate level not run on the current design (first pass: 1,408 at all eight phases) | sign-off bench | 94c1391 |
| Throughput, core_clk cycles per sample, at most 2.0 | 2.000 | sign-off bench, `+test=workload` | 94c1391 |
| Static IR drop 3% per rail, 8 mW per SRAM | not run on the current design; first pass VDD 0.30%, VSS 0.27% | [first pass](runs/first_pass.rst) | b84042f |
| Signals on met1 to met4, grid on met4 and met5 | routing layers set to met1 to met4; global routing overflows (133) | [closure](runs/closure.rst) | e2a3ca5 |
| About 38,000 placed cells | 412,179 um2 of cells after placement at 16 channels, the fewest the specification allows (first pass: 58,185 instances in the final netlist) | [closure](runs/closure.rst) | eb63fcd |
| Outline about 2.5:1 at 46% starting utilization | core 3,522.68 x 1,425.28 um, 2.47 to 1, at 46.0%; die 3,532.80 x 1,447.04 um (5.11 mm2, goal at most 5.15) | [closure](runs/closure.rst) | eb63fcd |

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
28 of 30 mutants caught over all modules and 16 of 20 in control logic), the proof of the east lanes' edge pairing
(tests/formal/east_pairing.sby, also run on a planted fault), the flow through placement with scan (which stops on
an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, and the floorplan, scan and utilization checks, each also run on planted faults
(tests/cases/) where it must fail. CI runs it through `.ci/run` on a clean checkout; it took 33 minutes on
this machine, most of it in global placement.

`make check-mutant-proofs` proves that four surviving mutants change no output (about 12 minutes, outside CI), and
`make check-mutant-proofs-fault` shows each of those miters failing on a planted change.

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
