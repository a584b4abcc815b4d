Reset repair
============

Release 1.0 had two faults in its RTL, both mended at commit e13c500 and laid out in a new run from a clean
checkout.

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
   * - commit e13c500
     - 1,653, all listed with a reason
     - 0

The 1,653 that remain are words of the core stream and the east read registers, used only under valid, enabled
or busy flags that the same reset clears (tests/reset_crossings.txt).

The bench's reset runs (+test=reg_reset, transfer, resets) pass on the new structure. A zero-delay simulation
cannot show a partial load, so no bench run shows the old fault.

The run
-------

``make gds`` ran in a clean checkout of commit e13c500 on this machine, with an empty build folder, from 07:11 to
10:32 UTC on 2026-12-25 (NUM_CORES = 8). Every stage is the one of release 1.0 apart from the RTL and the
handling of antenna violations in the slew ECO (below).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - Result
   * - synthesis, floorplan, placement
     - synthesis and floorplan in 4 minutes, global placement 17.5 minutes; 49% utilization after detailed
       placement
   * - clock tree, slew and hold
     - slew at ss with placement parasitics: 379 pins over 0.5 ns before repair, 29 after, all in one ROM
       (u_polyphase/tap[3].u_coefficients, 0.65 ns); hold at ff from -0.20 to +0.12 ns (func, 7 buffers) and from
       -1.07 to +0.10 ns (shift, 54 buffers)
   * - global route
     - no overflow; slew 60 pins over before repair and 32 after repair and diodes; antenna repair from 528
       violations to 1. With propagated clocks at ss alone and global-route parasitics, core_clk +0.72 ns and the
       east outputs +0.38 ns; the flow's own repair, with both corners loaded, reads -3.25 ns on the east outputs,
       which is the forwarded clock's mixed latency
   * - detailed route
     - 0 violations and 0 antenna violations, about 50 minutes
   * - slew ECO
     - 107 pins over 0.5 ns at ss on the routed wires, 2 after repair (changed nets estimated), 96 cells added,
       resized or moved, 6 nets cut; hold at ff +0.142 ns (func) and +0.091 ns (shift) before repair, so none
       added; routing of the changed nets in 1,760 s ended with 0 routing and 1 antenna violation after two rounds
       of repair
   * - clock step
     - 84 clock nets lose the tree's rule and are routed again; 0 routing and 0 antenna violations after two
       rounds of antenna repair
   * - route-following cuts
     - 118 pins over 0.47 ns at ss on the routed wires, 21 nets cut along their routed paths, 5 drivers raised,
       78 cells added, resized or moved, 4 pins over 0.47 ns estimated; routing of 86 nets in 963 s with one round
       of antenna repair, 0 routing and 0 antenna violations
   * - finish
     - GDS; timing models and hand-off views by ``make timing-model`` and ``make handoff`` (10:32 to 10:40)

The slew ECO's routing stopped on its one antenna violation (u_hold0/net22081 into din0[7] of u_hold0, met4
side-area ratio 11,716 against 9,764), after writing its database. The clock step that follows it routes the whole
design globally again and repairs antennas itself, so commit 8b4f7ce leaves the slew ECO's antenna violations to
it. The clock step was then run by hand on the database that the route step had written, with the command of
flow/eco.mk, and make went on from its result. The stage's earlier steps were not run again, since the change
only moves the check that stopped it. A rebuild of the ECO stages by make alone from 5_4_eco.odb with the present
scripts has not been run.

Sign-off
--------

``signoff run signoff/iex.toml --record -j 7`` ran on this layout in a clean worktree of commit a44027a, which
holds the timing models that ``make timing-model`` wrote from it, from 10:40 to 11:26 UTC, and wrote
runs/signoff.csv. It printed::

    SIGNOFF FAIL iex (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen,
    levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - slack
     - fails on output hold at ss (func): -0.158 ns on tx_data[2], 16 of 58 east endpoints miss by 1.71 ns in
       all; tt +0.161 ns and ff +0.170 ns pass. Every other item passes: register setup +1.523 ns at ss (func,
       u_detector/rotate_sum[10]), output setup +0.404 ns at ss (tx_data[14]), hold +0.136 ns at ff (func) and
       +0.111 ns at ff (shift)
   * - electrical
     - fails on slew at ss in both modes: u_tx/u_clk_out/u_buffer/X and u_out_xor/A at 0.544 ns against 0.5 ns.
       tt and ff pass (worst 0.281 ns at tt), and capacitance and fanout pass
   * - clocks
     - fails on clock-pin slew at tt in both modes: 199.6 ps against 150 ps at u_tx/capture_slot[10], 15 of
       4,718 pins over. Port skew passes in every mode and corner (scan_clk 1.120 ns at ss against 1.2 ns)
   * - antenna, routing, drc, lvs
     - pass: no antenna violation, 0 router violations, KLayout DRC clean (2,717 s), LVS clean with the SRAMs as
       black boxes
   * - power, ir, grid
     - 136.2 mW at tt on the workload; static drop 0.314% (5.65 mV) on VDD, 0.289% (5.20 mV) on VSS
   * - every other check
     - passes: lock, rebuilt, design, size, structure, bench, crossings, placement, equiv, parasitics, corners,
       coverage, constrained, exceptions, sdc, gatesim, macros, rtl, mutants (28 of 30, 17 of 20 in control
       logic) and goals (die 5.115 mm2 against 5.15 mm2)

The three failures have two causes, both in the layout's east corner:

* The forwarded clock runs from the rx_clk east root through u_delay (clkdlybuf4s25_1), u_buffer (clkbuf_1) and
  u_out_xor (xor2_4, as every east stage). flow/east_stages.tcl keeps these cells and their nets from repair, so
  that the 18 stages switch alike. Placement left u_out_xor at (3513.9, 505.9), 54 um from u_buffer at
  (3526.8, 546.7), and the clkbuf_1 drives that wire and the xor2_4's input at 0.544 ns at ss. tx_clk then
  reaches its pin late at ss, so that 16 lanes switch up to 0.708 ns before it (``make lane-skew``, against
  0.6 ns) and their output hold fails.
* u_tx's falling-edge read-slot flops (capture_slot, capture_valid) and u_tx_clear_sync/meta sit under the hold
  buffer, from x = 2,152 to 2,528 um, on one split leaf of the rx_clk east tree
  (clknet_4_5__leaf_rx_clk_east_leaf_1_west, a clkbuf_8 at (2318.9, 663.7)), whose wire gives their clock pins up
  to 199.6 ps at tt.

The fix is a scripted ECO stage on the routed database, not yet written: move the forwarded clock's xor beside
its buffer, and split that leaf in two, west and east of the hold buffer's read channel. In a trial session on the
final database, with placement parasitics at ss, moving the xor to (3520.0, 546.7) took the slew at its input from
0.548 to 0.363 ns. In another, at tt, a second clkbuf_8 at (2480, 690) for the sinks east of x = 2,300 um, with
the leaf's own buffer moved to (2185, 660), took the worst sink's clock slew from 211 to 99 ps. Neither change was
legalized or routed, and no other figure was taken. No ECO run has been made.

Project checks
--------------

``make checks`` ran on the same layout in the run's own checkout, with the parasitics of the sign-off extraction
that ``make timing-model`` used (make checks PARASITICS=build/signoff/extraction/parasitics).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - clock-report
     - pass: core_clk skew 0.496 ns and insertion 3.275 ns at ss; rx_clk at the capture flops 0.320 ns and 1.273 ns
   * - lane-skew
     - fails at ss on the rising edge: 16 stages switch 0.614 to 0.708 ns before tx_clk against 0.6 ns. The falling
       edge at ss and both edges at tt and ff pass; the west lanes spread 0.338 ns at ss (`lane_skew.rst
       <lane_skew.rst>`_)
   * - utilization
     - pass: 59,833 standard cells, 46.0% starting and 49.0% final utilization, core 2.47 to 1
   * - scan-shift, reset-fourstate, check-handoff-sdc, sram-margin
     - pass
   * - gate-latency
     - pass: every word 1,408 rx_clk periods after its sample at eight core_clk phases at ss and ff, 16 simulations
       (`gate_latency.rst <gate_latency.rst>`_)

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run of record, 2fc4aeb)
     - This run (a44027a)
   * - setup, registers and east outputs at ss
     - +1.407 ns, +0.250 ns
     - +1.523 ns, +0.404 ns
   * - hold at ff, func and shift
     - +0.140 ns, +0.080 ns
     - +0.136 ns, +0.111 ns
   * - east output hold at ss
     - passes
     - -0.158 ns, 16 endpoints
   * - slew at ss, worst pin
     - 0.463 ns
     - 0.544 ns (2 pins over)
   * - clock-pin slew at tt
     - 144.5 ps
     - 199.6 ps (15 pins over)
   * - core_clk skew and insertion at ss
     - 0.431 ns, 3.238 ns
     - 0.496 ns, 3.275 ns
   * - cell area, placed cells
     - 463,381 um2, 59,632
     - 464,716 um2, 59,833
   * - power at tt, static drop
     - 136.6 mW, 0.315%
     - 136.2 mW, 0.314%

Not run or not checked: a rebuild of the ECO stages by make alone from 5_4_eco.odb with the present scripts; a
bench run that shows a partial configuration load, which a zero-delay simulation cannot produce; the release run
(--release), which this layout would fail.
