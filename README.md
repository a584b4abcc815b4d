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

The picture shows the routed block of the run of record (flow/picture.tcl, as `make picture-final` runs it): the lag line in the north row, the
polyphase history, moving-sum window and timing histogram in the south row of the west half, the hold buffer in the
east (u_hold2 and u_hold0 side by side over the south edge channel, u_hold1 over u_hold0 across the 138 um read
channel), and the core logic in the middle band.

## Status

The delivered block is the layout of the run of record: one invocation of `make gds` from an empty build folder on
this machine (NUM_CORES = 8), ECO stages included, at commit 6ef374e, on the RTL of commit d96077c
([runs/status_pending_repair.rst](runs/status_pending_repair.rst)). `signoff run signoff/iex.toml --release -j 7` in a
clean worktree of commit b0ec096 on that build printed SIGNOFF PASS with 31 checks passed and nothing pending
(04:52 to 05:21 UTC on 2026-12-26). runs/signoff.csv comes from `signoff run --record -j 7` at commit 57b98d8, and `make checks` passed, with the
parasitics of a sign-off extraction of its own, both on a first build of the same layout (make gds at commit
b2e72e2, continued by make at commit 6ef374e from the split stage) whose 6_final.odb has the same SHA-1 as the
run of record's. The table, runs/signoff.csv, runs/lane_skew.rst and runs/gate_latency.rst come from that layout. On
a new machine, `make gds` at commit 2663f30 (RTL, constraints and flow as at 6ef374e) from an empty build folder
gave a 6_final.odb with the run of record's SHA-1 (8ddfd8f8), and `signoff run signoff/iex.toml --release -j 7` in a
clean worktree of commit 37147b6, whose bench adds the threshold_idle case, printed SIGNOFF PASS on that build
with 31 checks passed, nothing pending and the same figures (01:07 to 01:43 UTC on 2026-12-27; runs/runs.rst).

The RTL changed after the freeze at 5149cf7 in the east output stage (commit eb63fcd), after release 1.0 (tag v1.0,
[runs/release_1.0.rst](runs/release_1.0.rst)) in the east read pipeline, the register file and the reset
synchronizers (commits 7c2e798 and 9d7eade, [runs/reset_repair.rst](runs/reset_repair.rst)), and after release 1.1
(tag v1.1, commit 8274ded) in the register port (commit b86f05a), and after release 1.2 (commit 1c49394) in
config_pending after a register or core reset (commit d96077c). The east ECO stage (flow/eco_east.tcl) made the
forwarded clock's clkbuf_1 a clkbuf_2 in this layout.

| Target (the specification's) | Measured | Run | Commit |
| --- | --- | --- | --- |
| core_clk 12.5 ns, setup at ss 1.60 V 100 C | +1.414 ns registers, +0.176 ns east outputs (tx_data[8]), at ss, extracted | sign-off, run of record | 57b98d8 |
| Hold at ss and ff, 50 ps uncertainty | registers +0.144 ns at ff (func), +0.053 ns at ff (shift); east outputs +0.264 ns at ss (func), +0.067 ns at ff (shift) | sign-off, run of record | 57b98d8 |
| core_clk skew 0.6 ns, insertion 3.5 ns | 0.474 ns and 3.403 ns at ss | `make checks` (clock-report), run of record | 45237c0 |
| rx_clk at the capture flops, skew 0.5 ns, insertion 3.0 ns | 0.320 ns and 1.271 ns at ss | `make checks` (clock-report), run of record | 45237c0 |
| Clock-pin slew 150 ps at tt | 128.3 ps (u_tx/g_lane[14].u_data_out/rise_q), 0 of 4,718 pins over | sign-off, run of record | 57b98d8 |
| Slew 0.5 ns on every net | 0.449 ns at ss (u_hold1 addr1[4]), 0 pins over; 0.280 ns at tt | sign-off, run of record | 57b98d8 |
| West capture delays within 0.8 ns across lanes | 0.337 ns at ss over both edges (early) | [runs/lane_skew.rst](runs/lane_skew.rst) | 45237c0 |
| East lanes within 0.6 ns of tx_clk at every corner | +0.374 to -0.286 ns at ss, +0.167 to -0.183 ns at tt, +0.090 to -0.128 ns at ff | [runs/lane_skew.rst](runs/lane_skew.rst) | 45237c0 |
| Latency 1,408 rx_clk periods at eight core_clk phases, gate level | 1,408 for every word at all eight phases at ss and ff | [runs/gate_latency.rst](runs/gate_latency.rst) | 45237c0 |
| Throughput, core_clk cycles per sample, at most 2.0 | 2.000 | sign-off bench, `+test=workload` | 57b98d8 |
| Static IR drop 3% per rail, 8 mW per SRAM | 0.315% (5.67 mV) on the worse rail; 137.1 mW at tt | sign-off, run of record | 57b98d8 |
| Signals on met1 to met4, grid on met4 and met5 | no overflow in global routing, 0 router violations, DRC, LVS and antenna clean | sign-off, run of record | 57b98d8 |
| About 38,000 placed cells | 60,236 placed standard cells at 16 channels, above the figure (465,692 um2); 16 is the fewest channels the specification allows | `make checks` (utilization) and sign-off, run of record | 45237c0 |
| Outline about 2.5:1 at 46% starting utilization | core 3,524.52 x 1,425.28 um, 2.47 to 1, at 46.0% (49.0% final); die 5.115 mm2, goal at most 5.15 | sign-off and `make checks` (utilization), run of record | 45237c0 |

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
lock,design,bench,coverage,mutants` (twelve bench runs; 99.9% of lines and 99.6% of branches; 28 of 30 mutants
caught over all modules and 17 of 20 in control logic, `make ci-function` at commit fcf9b82), the bench's threshold_idle case on a
planted fault in the detector's metric (`make check-bench-fault`, below), the reset-domain check of the RTL (`make
check-reset-crossings`, below, also run on the register files of releases 1.0 and 1.1, where it must fail), the proof of the
east lanes' edge pairing (tests/formal/east_pairing.sby, also run on a planted fault), the flow through placement
with scan (which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database, and the floorplan, scan and utilization checks, each also
run on planted faults (tests/cases/) where it must fail. CI runs it through `.ci/run` on a clean checkout; a local run
with an empty HOME on a clean clone of commit c5d2ca3 took 46 minutes on this machine, beside a layout run, most
of it in global placement.

`make check-reset-crossings` elaborates the RTL with Yosys and lists every flop that holds its value, and every
output, that a reset pin's assertion reaches through logic, from flops that the pin clears or from the pin itself,
while the pin does not clear the flop (an output is cleared by no pin). Each such crossing must stand in
tests/reset_crossings.txt with its reason; flops without an enable reload at every edge and are counted, not
judged. At present 1,740 crossings are listed: 1,653 into words of the core stream and the east read registers, 54
into the staged status capture, which reaches STATUS only if no reset level falls within three reg_clk edges, and
33 from reg_rst_n into reg_ack and reg_rdata, since reg_rst_n resets the host side of the port as well.

The bench's cases come from the reference model (tests/cases/, `python3 model/make_cases.py`). The threshold and
threshold_idle cases share one input, whose decisions lie alternately about 0.15% above and below a common bin sum.
THRESHOLD is the smallest sum above that value in the first and one more than the largest sum below it in the
second, so a detector metric that is one too low in the one bin, or one too high in the other, changes a decision;
the fullscale case sets THRESHOLD to the bin sum of its only decision. `make check-bench-fault` builds the bench
with Verilator on a copy of the RTL with a planted fault (tests/cases/metric_carry_fault.patch, the metric two too
high on every sample), where the threshold_idle case must fail with an output word that differs from the model's,
and on the RTL as it is, where the case must pass. On that fault the threshold, sweeps, wideband and fullscale
cases pass (one run of the same check with those cases, which failed as it must).

The mutants that survive the bench are 16, 25, 98, 100 and 102 (`make ci-function` at commit fcf9b82; `signoff run
--only mutants` at commit 2663f30 gives the same on this machine). `make check-mutant-proofs` proves that 16, 25, 100 (the frame run counter) and 102 change
no output, and that 98 only makes the status bit sweep_seen rise one core_clk cycle early, which the specification
leaves open (about 12 minutes together with `make check-mutant-proofs-fault` at commit 25a8c56, nearly all in the
detector's induction, outside CI; runs/closure.rst,
section Mutant miters, which gives the numbers of earlier draws). `make check-mutant-proofs-fault` shows each of
those miters failing on a planted change.

`make signoff` builds everything to GDS, then the hand-off views (`make handoff`, below), runs `signoff run
signoff/iex.toml`, and then the project's own checks (`make checks`): the clock skew and insertion report, the
per-lane skew report, utilization against the floorplan, the scan shift simulation through all eight chains, the
four-state reset simulation in Icarus, the comparison of the hand-off SDCs with the project's SDCs endpoint by
endpoint (`make check-handoff-sdc`), the worst slack out of and into each SRAM macro in both modes against the
margins that the typical-only macro views call for (`make sram-margin`), and the gate-level latency at eight core_clk phases with delays from
sign-off's parasitics. `make handoff` writes the hand-off views to build/handoff: the GDS, the abstract LEF checked
against the database by `make check-lef`, one timing model per corner (`make timing-model`, on the parasitics of a
sign-off extraction of its own, `make extraction`), the final and a simulation netlist, SPEF and both SDCs, written
by flow/handoff_sdc.tcl with the reference pins that the project's SDCs choose on the layout, so that they need
nothing of sign-off's. The timing models of the run of record are committed under views/, and sign-off compares
them with the ones that make handoff builds ([[rebuilt]] in signoff/iex.toml). `make check-link-model`
times both links from the timing model as a macro and compares them with the flat netlist at ss, tt and ff, and
`make run-tables` writes runs/lane_skew.rst and runs/gate_latency.rst from the checks' output. Each of these
checks has a target that runs it on a planted fault (`check-lef-fault`, `check-link-model-fault`,
`check-run-tables-fault`, `check-handoff-sdc-fault`, `sram-margin-fault`). The results on the run of record's layout are in
[runs/status_pending_repair.rst](runs/status_pending_repair.rst), section Figures. Every target that depends on `gds` (`make
handoff`, `make picture-final`, `make signoff`) merges the GDS again, since the flow's merge step has a phony
prerequisite, so none may run beside a sign-off run, which reads that file: a release run that met such a rewrite
stopped in drc on a truncated GDS. Build results go to `build/`, which is not part of the
repository.

Between the clock tree and hold repair, flow/slew.tcl repairs slew at ss with a margin, splits far groups of clock
sinks (flow/clock_split.tcl) and buffers the scan_clk branches (flow/scan_clk_split.tcl). The global-route stage
repairs slew on the global routes and then antennas (flow/antenna.tcl). Between routing and finish, the ECO stages
(`make eco`) rename nets that share a name with a cell (flow/eco.tcl) and repair slew at ss and hold at ff on the
routed wires, routing only the changed nets, and then route the tree's non-default-rule clock nets again without
the rule, since the ECO's routing left 36 of them in pieces that sign-off's extraction could not join
(flow/eco_slew.tcl). A further stage cuts the nets still over 0.47 ns at ss along the paths that their wires take,
around the macros, with one more piece on a net that carries antenna diodes, and routes the changed nets
(flow/eco_split.tcl, runs/closure.rst, runs/port_repair.rst). The last stage makes the
forwarded clock's clkbuf_1 a clkbuf_2 where its xor lies over 10 um away, cuts each clock leaf whose register clock
pins exceed 0.13 ns at tt into clusters of sinks with a buffer each, and routes the changed nets, with the clock
step of flow/eco_slew.tcl after it if the route step does not report a clean routing (flow/eco_east.tcl,
runs/reset_repair.rst). Where it finds nothing to change, the stage passes its input on as it is. Every routing
step of these stages runs through flow/eco_route.sh, which runs the step again from its input database, with the
nets of the pins on which detailed routing stopped with DRT-1231 routed afresh, and on an SRAM those of the
macro's pins within 60 um as well.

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
| signoff/ | the sign-off configuration, the specification's limits and the open items (signoff/pending, when there are any) |
| views/ | the block's timing models at ss, tt and ff, generated by flow/timing_model.tcl (make timing-model) from the run of record |
| doc/ | specification, interface and review table |
| runs/ | the table of runs and the record of each run that decided something |
