Register port repair
====================

Fault
-----

A STATUS read whose acknowledge met an rx_rst_n or core_rst_n assertion changed reg_rdata between two reg_clk edges
while reg_ack stayed high. The register file cleared the read's STATUS fields (rdata_status) at once with
reg_status_rst_n, whose synchronizer the three reset pins cleared at once, and ORed config_pending into reg_rdata
through reg_core_rst_n, an asynchronous level of core_rst_n. Neither rx_rst_n nor core_rst_n resets the host, so the
host's flops could take a mix of the capture and zeros, or a metastable bit, and the output delay of 22 ns did not
hold on that path. Only reg_rst_n, which resets the host side of the port too, may move the port's outputs at once.

Fix
---

The register file, the register port and the reg side of both handshakes take all three resets as levels through
two-flop synchronizers in reg_clk (u_reg_level_sync gains rx_rst_n), and u_reg_core_rst_sync and
u_reg_status_rst_sync are gone. A read's whole word, the STATUS fields and config_pending included, is registered at
the edge that takes the request and held until the edge after reg_req falls. reg_rst_n alone still gates reg_ack and
reg_rdata at once (commit b86f05a).

status_word is now cleared by the synchronized levels, while the status capture in the core is still cleared at
once with the timing loop that it copies. A capture that the register file takes at an edge that meets either
assertion can therefore hold a mix of the capture and zeros. The register file stages each capture and moves it to
status_word three edges later, unless a reset level falls meanwhile. Every reset pin stays low for more than two
reg_clk periods, so the level's second flop is low at the second edge after the staging edge, and a stage that met
an assertion is dropped. STATUS shows the reset state in reads taken from the fourth rising edge of reg_clk after
the assertion (the fifth when the assertion meets the first), and reads taken earlier return the last whole capture.

The staging adds three reg_clk periods (150 ns) to the age of STATUS. With every synchronizer resolving late, a
capture reaches a read at most 750 ns after the loop state that it copies (400 ns between captures and 350 ns from
capture to the first read that shows it), against 600 ns before. The interface's bound, that STATUS reflects every
sample that entered at least 1.5 us before the read, then holds while the loop takes its sample within 750 ns (23
rx_clk periods). The interface allows 24 periods for that step, so its two sentences together no longer prove the
bound; the loop's own delay was not measured in this run.

Tests
-----

The sign-off bench has a twelfth run, ``+test=status_reset +seed=10``. It makes STATUS reads whose reg_ack is high
when core_rst_n or rx_rst_n falls between two reg_clk edges, 31.5 ns after an edge with reg_req already low, or at a
random point with reg_req held, and reads back to back through the reset. A monitor in every run fails on any move
of reg_ack or reg_rdata between reg_clk edges while reg_rst_n is high. On the RTL of commit cecc371 the new run
fails in its first two rounds, and the other eleven runs pass::

    BENCH FAIL 51033.994 ns: reg_rdata moved from 00008802 to 00000000 while reg_ack was high, between reg_clk
    edges (core_rst_n 1, rx_rst_n 0)
    BENCH FAIL 96133.994 ns: reg_rdata moved from 00008802 to 00000008 while reg_ack was high, between reg_clk
    edges (core_rst_n 0, rx_rst_n 1)

On the present RTL all twelve runs pass, on the RTL and on both netlists (gatesim). The run uses the quiet case
with CONTROL at 0, in which STATUS does not change during the rounds, because it compares the reads before the
fourth edge with the capture taken at the read's own edge. It was also run once at 64 channels from a copy with
that default and vectors of 64 channels (not committed), and passed.

The reset-crossing check judged only flops inside the block and passed the faulty port. It now judges every
output bit as a flop that no reset clears, and ``make check-reset-crossings-fault`` plants the port of commit
cecc371 as a second fault:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - Crossings judged
     - Into reg_ack and reg_rdata
   * - release 1.0 (first planted fault)
     - check fails
     - 32 from core_rst_n
   * - commit cecc371 (second planted fault)
     - 1,750, check fails
     - 32 from rx_rst_n, 32 from core_rst_n, 33 from reg_rst_n
   * - present
     - 1,740, all listed with a reason
     - 33 from reg_rst_n

The staged capture adds 54 listed crossings (27 bits from each of rx_rst_n and core_rst_n).

Mutants: 28 of 30 over all modules and 18 of 20 in control logic, survivors 16, 25, 98 and 102.
``make check-mutant-proofs`` passed on commit c38f9ba in about 9 minutes.

The run
-------

The run of record is one invocation of ``make gds`` from an empty build folder in a clean checkout on this machine
(NUM_CORES = 8), from 20:34 to 22:34 UTC on 2026-12-25, ECO stages included. It started at commit 5a745e2, and the
checkout moved to commit 52be15d at 21:10, during placement, and to commit 468af24 at 22:16, during the slew ECO's
clock step. Between those commits only flow/eco_split.tcl changed among the flow's inputs, and the split stage read
it after the last move, so the run is that of commit 468af24. A second build, continued from the route stage of a
run at commit b86f05a and rebuilt by make at 468af24 from the slew ECO on, ended with a 6_final.odb of the same
SHA-1 (44385503).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - Result
   * - synthesis, floorplan, placement
     - synthesis and floorplan in 3 minutes, placement in 19 minutes
   * - clock tree, slew and hold
     - slew at ss with placement parasitics: 388 pins over 0.5 ns before repair, 29 after; hold at ff from -0.16 to
       +0.15 ns (func) and from -1.05 to +0.10 ns (shift)
   * - global route and detailed route
     - no overflow; 0 routing and 0 antenna violations after detailed routing (21:49)
   * - slew ECO
     - 29 pins over 0.5 ns at ss on the routed wires, 27 cells added, resized or moved, 3 nets cut; hold at ff
       +0.134 ns (func) and +0.087 ns (shift) before repair, so none added. The first routing attempt stopped with
       DRT-1231 on the RESET_B pins of u_timing/dec_last_frame[3] and u_excision/active[22]; the second, with
       their two nets routed afresh, routed 51 nets in 1,014 s and ended with 0 routing and 2 antenna violations,
       left to the clock step
   * - clock step
     - 86 clock nets lose the tree's rule and are routed again; 0 routing and 0 antenna violations after one round
       of antenna repair
   * - route-following cuts
     - 38 pins over 0.47 ns at ss on the routed wires, 14 nets cut along their routed paths (one more piece on the
       five nets with antenna diodes), 4 drivers raised, 43 cells added, resized or moved; routing of 66 nets in
       257 s, 0 routing and 0 antenna violations
   * - east ECO
     - the forwarded clock's xor 9.7 um from its clkbuf_1 (0.229 ns of slew at tt at its input) and no clock leaf
       over 0.13 ns at tt, so no cell changed. The recipe runs the clock step whenever the route step does not
       report its violation counts, as it does not when nothing changed; the clock step found no net of the
       tree's rule left, routed globally again, reported 0 routing and 0 antenna violations and filled again,
       and its database (the finish stage's input) differs from the split stage's
   * - finish
     - GDS

Two stages stopped in the first build, continued from the route stage of commit b86f05a, and were mended in the
flow before the run of record reached them: the slew ECO's routing on DRT-1231 (commit 5a745e2, before the run of
record started), and the split stage on a kept load (ODB-0370 on the delay cell at the scan_clk input of the east
root mux, commit 52be15d). Sign-off of the layout of commit 52be15d failed electrical on one pin,
u_hold1/u_macro/din0[14] at 0.547 ns of slew at ss, whose last piece after a cut ran 375 um with 55 antenna diodes;
commit 468af24 gives such nets one more piece.

The east ECO stage (flow/eco_east.tcl) changes nothing on this layout. It acted on the layout of commit a64f1d2
(runs/reset_repair.rst) and stays in the flow.

Figures
-------

``signoff run signoff/iex.toml --record -j 7`` at commit 6c6c6d2 on the build of the run of record (22:41 to
23:06 UTC) printed SIGNOFF PASS with 30 checks passed (record was written, not compared) and wrote
runs/signoff.csv. ``signoff run signoff/iex.toml --release -j 7`` in a clean worktree of commit 1c49394 on the same build (23:09 to
23:33 UTC) printed SIGNOFF PASS with 31 checks passed and nothing pending, with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - slack
     - pass in both modes at ss, tt and ff: setup +1.080 ns on the registers and +0.295 ns on the east outputs
       (tx_data[13]) at ss; hold +0.132 ns at ff (func) and +0.067 ns at ff (shift, u_regs/snapshot[4] to
       u_regs/decay[0]); east output hold +0.130 ns at ss (tx_data[0])
   * - electrical
     - pass: worst slew 0.455 ns at ss (u_hold2/u_macro/addr1[5]), 0 pins over 0.5 ns
   * - clocks
     - pass: clock-pin slew 123.7 ps at tt (u_tx/u_frame_out/u_fall_flop), 0 of 4,717 pins over; port registers
       within the limits in every mode and corner (scan_clk 1.152 ns at ss against 1.2 ns)
   * - antenna, routing, drc, lvs
     - pass: no antenna violation, 0 router violations, KLayout DRC clean (1,330 s), LVS clean with the SRAMs as
       black boxes
   * - power, ir, grid
     - 137.1 mW at tt on the workload; static drop 0.316% (5.68 mV) on VDD, 0.292% (5.25 mV) on VSS
   * - every other check
     - passes: lock, rebuilt, design, size, structure, bench (twelve runs), crossings, placement, equiv,
       parasitics, corners, coverage, constrained, exceptions, sdc, gatesim (24 runs), macros, rtl, mutants (28
       of 30, 18 of 20 in control logic; survivors 16, 25, 98 and 102) and goals (die 5.115 mm2 against 5.15 mm2)

``make checks`` ran on the same build with the parasitics of the sign-off extraction that ``make timing-model``
used (make checks PARASITICS=build/signoff/extraction/parasitics), and passed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - clock-report
     - pass: core_clk skew 0.436 ns and insertion 3.262 ns at ss; rx_clk at the capture flops 0.321 ns and 1.275 ns
   * - lane-skew
     - pass: the east lanes switch from 0.420 ns before to 0.255 ns after tx_clk at ss, 0.241 before to 0.131
       after at tt and 0.162 before to 0.077 after at ff; the west lanes spread 0.375 ns at ss (`lane_skew.rst
       <lane_skew.rst>`_)
   * - utilization
     - pass: 60,267 standard cells, 46.0% starting and 49.0% final utilization, core 2.47 to 1
   * - scan-shift, reset-fourstate, check-handoff-sdc, sram-margin
     - pass
   * - gate-latency
     - pass: every word 1,408 rx_clk periods after its sample at eight core_clk phases at ss and ff, 16 simulations
       (`gate_latency.rst <gate_latency.rst>`_)

``make link-timing`` matched the timing model to the flat netlist within 0.01 ns at ss, tt and ff and wrote the
link timing table of the integration notes (doc/link_timing.rst).

.. list-table:: Against the layout of release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (8274ded)
     - This run (6c6c6d2)
   * - setup, registers and east outputs at ss
     - +1.523 ns, +0.304 ns
     - +1.080 ns, +0.295 ns
   * - hold at ff, func and shift
     - +0.136 ns, +0.111 ns
     - +0.132 ns, +0.067 ns
   * - east output hold at ss
     - +0.098 ns
     - +0.130 ns
   * - slew at ss, worst pin
     - 0.437 ns
     - 0.455 ns
   * - clock-pin slew at tt
     - 132.0 ps
     - 123.7 ps
   * - core_clk skew and insertion at ss
     - 0.496 ns, 3.275 ns
     - 0.436 ns, 3.262 ns
   * - east lanes against tx_clk at ss
     - +0.246 to -0.452 ns
     - +0.255 to -0.420 ns
   * - power at tt, worst static drop
     - 136.2 mW, 0.314%
     - 137.1 mW, 0.316%
   * - standard cells, cell area
     - 59,839, 464,788 um2
     - 60,267, 467,230 um2

Not run or open
---------------

* The cause of DRT-1231 was not found. Pin access gives both pins three access points and their guides did not
  change; flow/eco_route.sh only routes the named nets afresh, and a layout that stops on it three times fails.
* The run of record is one invocation, but its checkout moved twice while it ran (above). A run that starts and
  ends at commit 468af24 was not made; its flow inputs are those that the run read.
* The east ECO stage's recipe runs the clock step when nothing changed, which routes globally and fills again.
* The east lanes keep a crossing of the same kind, which is not mended here: rx_rst_n clears the east read
  pipeline at once, and the DDR stages, which reload at every edge and are cleared only by the synchronized level,
  take its outputs. A lane stage whose edge meets the assertion can go metastable at the pin. The lanes still move
  only at rx_clk edges, and the interface allows one stray level on each lane after the assertion. The reset-crossing
  check counts such flops and does not judge them.
* The bench's check that reads before the fourth edge return the earlier capture holds only while STATUS does not
  change during the round, which the quiet case gives; the bench does not show a read that meets a new capture.
* No bench run shows the dropped stage, since a zero-delay simulation cannot load a mix of bits.
* The bound of 1.5 us on the age of STATUS rests on the loop's own delay, which was not measured (section Fix).
