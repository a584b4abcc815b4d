Reset repair
============

Release 1.0 had two faults in its RTL, both mended at commit 7c2e798. The RTL as laid out is that of commit
9d7eade, which changed only a comment after the mend.

First-word marker after an rx reset
-----------------------------------

The read slot leaves an rx reset at 131, so slots 128, 129 and 130, which leave at the first three rising edges
after the release, came from the east read pipeline's reset state, and slot 128 (channel 0) left with tx_frame at 0
in its high half. iex_tx now ORs a flag into the rising input of the tx_frame stage. The east reset sets the flag,
the first rising edge after the release clears it, and the same reset gates it, so the lanes stay at 0 during the
reset.

The sign-off bench checked the marker only from eight edges after the release. It now checks every word after each
rx release (commit c17fbbe). With the RTL of release 1.0 all 11 bench runs fail, once at every release::

    BENCH FAIL 4117.477 ns: first marker 0 at slot -1408, rx edge 3 after the release

and with the present RTL all 17 bench items pass.

Reset assertions into flops that the reset does not clear
---------------------------------------------------------

In release 1.0 the core side of both handshakes was cleared by core_rst_n and reg_rst_n together, so reg_rst_n set
cfg_ack at once and the configuration registers' load enable (cfg_req_sync and not cfg_ack) fell at a time
unrelated to core_clk, while those registers are cleared by core_rst_n alone. The status capture, which had no
reset, took the timing loop's state while stream_rst_n cleared it, and reg_rdata, cleared by reg_rst_n alone, took
status_word while core_rst_n cleared it. Each could load a mix of old and new values.

The register file and the reg side of both handshakes now take reg_rst_n and core_rst_n as levels through a
two-flop synchronizer, and the core side takes reg_rst_n the same way. A reset acts at once only on flops that it
clears: the configuration registers with their acknowledge (core_rst_n), the status capture with its sources
(stream_rst_n), and status_word and the STATUS fields of a read with both (a new reset of reg_rst_n, core_rst_n and
rx_rst_n). reg_ack and reg_rdata are gated at the outputs, so they still fall at the assertion of reg_rst_n, and a
STATUS read shows config_pending at the assertion of core_rst_n. The snapshot is held while either reset's level
is low, and the reg side starts no transfer until the core's acknowledge, held high from at most four core_clk
cycles after the assertion, has fallen again. A transfer in progress is therefore loaded whole or not at all.

``make check-reset-crossings`` (tests/reset_crossings.py) finds such paths in the elaborated RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - Crossings into holding flops
     - Of them in the register file
   * - release 1.0 (make check-reset-crossings-fault)
     - 2,078, check fails
     - 425 (configuration registers 104 on reg_rst_n, snapshot 208, status capture 81, reg_rdata 32)
   * - commit 9d7eade
     - 1,653, all listed with a reason
     - 0

The 1,653 that remain are words of the core stream and the east read registers, used only under valid, enabled
or busy flags that the same reset clears (tests/reset_crossings.txt).

The bench's reset runs (+test=reg_reset, transfer, resets) pass on the new structure. A zero-delay simulation
cannot show a partial load, so no bench run shows the old fault.

The run
-------

The run laid out the RTL of commit 9d7eade by make alone from an empty build folder on this machine, on
2026-12-25, in two invocations of ``make gds`` (NUM_CORES = 8):

- at commit 081d4a9, from 12:44 to 14:41 UTC: every stage of release 1.0 but the RTL, with the slew ECO's route step
  leaving antenna violations to the clock step after it (commit 8b4f7ce), and the finish stage;
- at commit a64f1d2, from 14:48 to 15:04 UTC, from that build: the east ECO stage (flow/eco_east.tcl, 5_7_eco_east.odb),
  whose result takes the place of 5_route.odb, and the finish stage again.

The two commits differ only in the east ECO stage, so ``make gds`` at commit a64f1d2 from an empty build runs the
same commands in one invocation; that invocation has not been run. ``make handoff`` then wrote the timing models and
hand-off views (15:05 to 15:10).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - Result
   * - synthesis, floorplan, placement
     - synthesis and floorplan in 4 minutes, placement in 15 minutes; 49% utilization after detailed placement
   * - clock tree, slew and hold
     - slew at ss with placement parasitics: 379 pins over 0.5 ns before repair, 29 after, all in one ROM
       (u_polyphase/tap[3].u_coefficients, 0.65 ns); hold at ff from -0.20 to +0.12 ns (func) and from -1.07 to
       +0.10 ns (shift)
   * - global route and detailed route
     - no overflow; 0 routing and 0 antenna violations after detailed routing (13:47)
   * - slew ECO
     - 107 pins over 0.5 ns at ss on the routed wires, 2 after repair (changed nets estimated), 96 cells added,
       resized or moved, 6 nets cut; hold at ff +0.142 ns (func) and +0.091 ns (shift) before repair, so none
       added; routing of 101 changed nets in 1,148 s ended with 0 routing violations and 1 antenna violation
       (u_hold0/net22081 into din0[7] of u_hold0), left to the clock step
   * - clock step
     - 84 clock nets lose the tree's rule and are routed again; 0 routing and 0 antenna violations after two
       rounds of antenna repair
   * - route-following cuts
     - 118 pins over 0.47 ns at ss on the routed wires, 21 nets cut along their routed paths, 5 drivers raised,
       78 cells added, resized or moved, 4 pins over 0.47 ns estimated; routing of 86 nets in 720 s with one round
       of antenna repair, 0 routing and 0 antenna violations
   * - east ECO
     - on the extracted wires at tt: the forwarded clock's xor 49.8 um from its clkbuf_1 (0.333 ns of slew at
       tt at the xor), and two clock leaves over 0.13 ns (clknet_4_4__leaf_rx_clk_east_leaf_1_west, 6 sinks at
       170.3 ps; clknet_4_5__leaf_rx_clk_east_leaf_1_west, 9 sinks at 199.6 ps). u_tx/u_clk_out/u_buffer became a
       clkbuf_2 in place, and the leaves were cut into clusters of 4, 1 and 1 and of 4, 3, 1 and 1 sinks, 8 cells
       added, resized or moved; routing of 11 nets in 513 s with one round of antenna repair, 0 routing and 0
       antenna violations, so the clock step was not needed
   * - finish
     - GDS

The east ECO stage's choices come from trials on the routed database 5_4_eco.odb of the same run, with the
stage's own extraction (OpenRCX, the kit's calibre rules) and flow/lane_skew.tcl:

- The xor2_4 cannot come nearer its clkbuf_1. With the other cells locked, legalization put it back on its own
  site 50 um away, since the east corner is full of output buffers and antenna diodes; freeing a window of 20 um
  around it moved 68 diodes. A stronger driver in place was measured instead, with the routed wires unchanged:

  .. list-table::
     :header-rows: 1

     * - u_buffer
       - slew at the xor, ss (ns)
       - lanes against tx_clk, ss (ns)
       - tt (ns)
       - ff (ns)
       - legalized
     * - clkbuf_1 (as built)
       - 0.547
       - +0.142 to -0.713
       - +0.073 to -0.391
       - +0.038 to -0.252
       - in place
     * - clkbuf_2
       - 0.251
       - +0.250 to -0.451
       - +0.113 to -0.267
       - +0.062 to -0.181
       - in place
     * - clkbuf_4
       - not measured
       - +0.295 to -0.402
       - +0.128 to -0.240
       - +0.068 to -0.163
       - moved 16 um north
     * - clkbuf_8
       - not measured
       - +0.333 to -0.359
       - +0.145 to -0.221
       - +0.075 to -0.154
       - moved 21 um

  clkbuf_2 is the strongest that fits in place, and leaves the lanes within 0.6 ns at every corner.

- A cut of the slow leaf in two at the median x of its sinks, routed, left 167 ps at tt on the half whose sinks
  lay from x = 2,206 to 2,528 um. Clusters by single linkage at 60 um, routed, took the worst register clock pin of
  the design to 133 ps at tt.
- The route step's routing in both trials left one antenna violation on the same rerouted neighbour, the scan_clk
  branch scan_clk_u_reg_clk_mux_u_mux_0_1 (met4 side area 5,000 against 4,975 in the first), after two rounds of
  repair, so the stage
  runs the clock step after it when one is left. In this run none was left.

Sign-off
--------

``signoff run signoff/iex.toml --record -j 7`` ran on this layout in a clean worktree of commit 2aaad33, which holds
the timing models that ``make timing-model`` wrote from it, from 15:11 to 15:41 UTC, and wrote runs/signoff.csv. It
printed SIGNOFF FAIL, with 27 checks passed and slack, clocks and electrical failed, each on one item only: "nothing
fails under the pending row: remove the row". Commit 050b8f6 removed the pending list.
``signoff run signoff/iex.toml --release -j 7`` then ran in a clean worktree of commit 8274ded, which holds those
figures and no pending list. Its first run, from 15:42, stopped with ERROR in drc, since ``make picture-final``,
run beside it, merged 6_final.gds again while drc read it ("Unexpected end-of-file"); its other 30 checks passed.
The second, from 16:01 to 16:32 UTC with nothing else on the build, printed::

    SIGNOFF PASS iex: 31 passed; not applicable: frozen, levels, faults

Its figures equal those of the record run (record: 20 of 20 items within 2%).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - slack
     - passes in both modes at every corner: register setup +1.523 ns at ss (func, u_detector/rotate_sum[10]),
       output setup +0.304 ns at ss (tx_data[10]), output hold +0.098 ns at ss (tx_data[2]), +0.282 ns at tt
       (tx_data[5]) and +0.170 ns at ff (scan_out[0]); hold +0.136 ns at ff (func) and +0.111 ns at ff (shift)
   * - electrical
     - passes: worst slew 0.437 ns at ss (u_hold1/u_macro/addr1[5]), 0.281 ns at tt; capacitance and fanout pass
   * - clocks
     - passes: clock-pin slew 132.0 ps at tt (u_tx/u_frame_out/rise_q), 0 of 4,718 pins over; port skew in every
       mode and corner (scan_clk 1.121 ns at ss against 1.2 ns)
   * - antenna, routing, drc, lvs
     - pass: no antenna violation, 0 router violations, KLayout DRC clean (1,877 s in the release run), LVS clean
       with the SRAMs as black boxes
   * - power, ir, grid
     - 136.2 mW at tt on the workload; static drop 0.314% (5.65 mV) on VDD, 0.289% (5.20 mV) on VSS
   * - every other check
     - passes: lock, rebuilt, design, size, structure, bench, crossings, placement, equiv, parasitics, corners,
       coverage, constrained, exceptions, sdc, gatesim, macros, rtl, mutants (28 of 30, 18 of 20 in control
       logic; survivors 16, 25, 98 and 108), record and goals (die 5.115 mm2 against 5.15 mm2)

Project checks
--------------

``make checks`` ran on the same layout in the run's own checkout, with the parasitics of the sign-off extraction
that ``make timing-model`` used (make checks PARASITICS=build/signoff/extraction/parasitics), and passed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - clock-report
     - pass: core_clk skew 0.496 ns and insertion 3.275 ns at ss; rx_clk at the capture flops 0.320 ns and 1.273 ns
   * - lane-skew
     - pass: the east lanes switch from 0.452 ns before to 0.246 ns after tx_clk at ss, 0.268 before to 0.114
       after at tt and 0.181 before to 0.062 after at ff; the west lanes spread 0.338 ns at ss (`lane_skew.rst
       <lane_skew.rst>`_)
   * - utilization
     - pass: 59,839 standard cells, 46.0% starting and 49.0% final utilization, core 2.47 to 1
   * - scan-shift, reset-fourstate, check-handoff-sdc, sram-margin
     - pass
   * - gate-latency
     - pass: every word 1,408 rx_clk periods after its sample at eight core_clk phases at ss and ff, 16 simulations
       (`gate_latency.rst <gate_latency.rst>`_)

``make link-timing`` matched the timing model to the flat netlist within 0.01 ns at ss, tt and ff and wrote the
link timing table of the integration notes (doc/link_timing.rst).

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run of record, 2fc4aeb)
     - This run (8274ded)
   * - setup, registers and east outputs at ss
     - +1.407 ns, +0.250 ns
     - +1.523 ns, +0.304 ns
   * - hold at ff, func and shift
     - +0.140 ns, +0.080 ns
     - +0.136 ns, +0.111 ns
   * - east output hold at ss
     - +0.096 ns
     - +0.098 ns
   * - slew at ss, worst pin
     - 0.463 ns
     - 0.437 ns
   * - clock-pin slew at tt
     - 144.5 ps
     - 132.0 ps
   * - core_clk skew and insertion at ss
     - 0.431 ns, 3.238 ns
     - 0.496 ns, 3.275 ns
   * - cell area, placed cells
     - 463,381 um2, 59,632
     - 464,788 um2, 59,839
   * - power at tt, static drop
     - 136.6 mW, 0.315%
     - 136.2 mW, 0.314%

Not run or not checked: ``make gds`` at commit a64f1d2 in a single invocation from an empty build; a bench run that
shows a partial configuration load, which a zero-delay simulation cannot produce.
