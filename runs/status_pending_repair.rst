config_pending repair
=====================

Fault
-----

After a release of reg_rst_n or core_rst_n a STATUS read could show config_pending at 0 while every field still
read 0, although the interface has config_pending at 1 until the first status transfer after both sides are out of
reset. With the loop locked and reg_rst_n at its minimum length, a read taken at the ninth rising edge of reg_clk
after the release (the tenth when the release comes less than about 40 ns before the first edge) returned
0000_0000, and a read four edges later the locked loop.

Both handshakes start at the third edge after the release and take their acknowledges at the sixth. config_pending
(dirty, cfg_req or cfg_ack_sync) fell when cfg_ack_sync did, at the eighth edge, while status_word took the staged
capture only at the ninth, three edges after the status handshake took it. The register port repair had added
those three edges to the status path and none to config_pending. The RTL of commit cecc371, which loaded
status_word at the take, did not show the fault.

Fix
---

A flag, status_loaded, is cleared by the synchronized reg_rst_n and core_rst_n levels and set at the edge at which
status_word loads, and config_pending reads 1 while it is clear (commit d96077c). While the rx_rst_n level holds
STATUS at 0 the flag is set as well, so config_pending then follows the configuration transfer alone, as before. The
bench configures the block with rx_rst_n low and waits for config_pending to fall, and a first trial that set the
flag only at the load held config_pending at 1 there and failed every bench run ("config_pending stays set"). The
status path is unchanged, so STATUS is no older.

The reset-crossing check passes with the same 1,740 listed crossings. Its two planted faults were remade against
the new register file and fail as before.

Tests
-----

The reg_reset run of the bench (``+test=reg_reset +seed=3``) ends its reg_rst_n part with 20 more resets of
minimum length, with the loop locked and the stream running: one STATUS read taken at each edge from the seventh
to the eleventh after the release, with the release in each quarter of the reg_clk period. A read with every field
0 must show config_pending at 1, and any other read the loop's state before or after the reset. On the register
file of commit 60c4647 the run failed on every seed tried (3 and 11 to 21, at 16 and at 64 channels, the 64-channel
vectors written outside the repository), with three to five failing reads each::

    BENCH FAIL 271298.874 ns: STATUS read at edge 9 after a reg_rst_n release 39.1 ns before the first edge gives
    00000000, the reset state with config_pending 0
    BENCH FAIL 278348.874 ns: STATUS read at edge 10 after a reg_rst_n release 31.6 ns before the first edge gives
    00000000, the reset state with config_pending 0

The other eleven runs pass there. On the present RTL all twelve runs pass, with line and branch coverage and the
mutants as before (28 of 30, 18 of 20 in control logic, survivors 16, 25, 98 and 102).

The same check after core_rst_n is not in the bench. The restarted loop's first captures are 0 as well, so a read
of 0000_0000 with config_pending 0 is a correct capture there, and the fault differed from the mended RTL only in
reaching it one edge earlier, which the interface does not fix.

The run
-------

The run of record is one invocation of ``make gds`` from an empty build folder in a clean checkout of commit
6ef374e on this machine (NUM_CORES = 8), ECO stages included, from 02:36 to 04:42 UTC on 2026-12-26. Its
6_final.odb has the same SHA-1 (8ddfd8f8) as that of the continued first build below, on which sign-off's record and
the project's checks ran; the stage results below are the same in both builds, and the routing times the run of record's.

A first build at commit b2e72e2 (00:28 to 02:15) stopped in the split stage's routing. The split stage cut 9 nets
and routed 70, and detailed routing stopped in its third (guides tiles) iteration on DRT-1231, three times, each
on the next output pin of the same SRAM::

    [ERROR DRT-1231] Pin u_hold1/u_macro/dout0[1] does not have access point
    [ERROR DRT-1231] Pin u_hold1/u_macro/dout0[2] does not have access point
    [ERROR DRT-1231] Pin u_hold1/u_macro/dout0[3] does not have access point

Pin access had given every macro pin an access point (macroNoAp = 0), and the 47 violations left after the second
iteration lay beside new and moved cells, the nearest about 70 um from those pins. flow/eco_route.sh takes the wires off the
nets of the pins that stopped an attempt and runs the step again, which served one pin at a time. On an SRAM pin
it now takes off the wires of every signal pin of that macro within 60 um as well (commit 6ef374e). The same
routing from the split stage's placed database then ended with 0 routing and 0 antenna violations in 453 s, with
26 nets of u_hold1 routed afresh. The first build, continued by make at commit 6ef374e from the split stage,
ended at 02:59 with a 6_final.odb of SHA-1 8ddfd8f8.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - Result
   * - synthesis, floorplan, placement
     - synthesis and floorplan in 3 minutes, placement in 17 minutes, global and detailed routing by 03:47
   * - clock tree, slew and hold
     - slew at ss with placement parasitics: 595 pins over 0.5 ns before repair, 60 after; hold at ff from -0.19
       to +0.10 ns (func) and from -0.72 to +0.10 ns (shift)
   * - global route and detailed route
     - no overflow; 0 routing and 0 antenna violations after detailed routing
   * - slew ECO
     - 46 pins over 0.5 ns at ss on the routed wires, 39 cells added, resized or moved, 7 nets cut; hold at ff
       -0.123 ns (func) before repair and +0.142 ns after, +0.027 ns (shift) before and +0.037 ns after; 86 nets
       routed in 933 s with 0 routing and 0 antenna violations
   * - clock step
     - 89 clock nets lose the tree's rule and are routed again; 0 routing and 0 antenna violations after one round
       of antenna repair
   * - route-following cuts
     - 54 pins over 0.47 ns at ss on the routed wires, 9 nets cut along their routed paths, 4 drivers raised, 36
       cells added, resized or moved; the first routing attempt stopped with DRT-1231 on
       u_hold1/u_macro/dout0[1], the second, with 26 nets of u_hold1 routed afresh, routed in 603 s with 0
       routing and 0 antenna violations
   * - east ECO
     - the forwarded clock's xor 14.8 um from its clkbuf_1 (0.240 ns of slew at tt at its input), so the clkbuf_1
       becomes a clkbuf_2 (0.116 ns), and no clock leaf over 0.13 ns at tt; 2 nets routed in 214 s with 0 routing
       and 0 antenna violations, so the clock step did not run
   * - finish
     - GDS

Figures
-------

``signoff run signoff/iex.toml --record -j 7`` at commit 57b98d8 on the continued first build (03:07 to 03:33
UTC) printed SIGNOFF PASS with 30 checks passed (record was written, not compared) and wrote runs/signoff.csv.
``signoff run signoff/iex.toml --release -j 7`` in a clean worktree of commit b0ec096 on the run of record's own build
(04:52 to 05:21 UTC) printed SIGNOFF PASS with 31 checks passed and nothing pending, with the same figures, after
``make handoff`` on that build had written timing models equal to the committed ones.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - slack
     - pass in both modes at ss, tt and ff: setup +1.414 ns on the registers and +0.176 ns on the east outputs
       (tx_data[8]) at ss; hold +0.144 ns at ff (func) and +0.053 ns at ff (shift, u_regs/snapshot[102] to
       u_regs/tone_step[15]); east output hold +0.264 ns at ss (func, tx_data[2]) and +0.067 ns at ff (shift,
       tx_data[1])
   * - electrical
     - pass: worst slew 0.449 ns at ss (u_hold1/u_macro/addr1[4]), 0 pins over 0.5 ns
   * - clocks
     - pass: clock-pin slew 128.3 ps at tt (u_tx/g_lane[14].u_data_out/rise_q), 0 of 4,718 pins over; port
       registers within the limits in every mode and corner (scan_clk 1.019 ns at ss against 1.2 ns)
   * - antenna, routing, drc, lvs
     - pass: no antenna violation, 0 router violations, KLayout DRC clean (1,557 s), LVS clean with the SRAMs as
       black boxes
   * - power, ir, grid
     - 137.1 mW at tt on the workload; static drop 0.315% (5.67 mV) on VDD, 0.291% (5.24 mV) on VSS
   * - every other check
     - passes: lock, rebuilt, design, size, structure, bench (twelve runs), crossings, placement, equiv,
       parasitics, corners, coverage, constrained, exceptions, sdc, gatesim (24 runs), macros, rtl, mutants (28
       of 30, 18 of 20 in control logic; survivors 16, 25, 98 and 102) and goals (die 5.115 mm2 against 5.15 mm2)

``make checks`` ran on the same build with the parasitics of the sign-off extraction that ``make timing-model``
used (make checks PARASITICS=build/signoff/extraction/parasitics JOBS=4, at commit 45237c0), and passed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - clock-report
     - pass: core_clk skew 0.474 ns and insertion 3.403 ns at ss; rx_clk at the capture flops 0.320 ns and 1.271 ns
   * - lane-skew
     - pass: the east lanes switch from 0.286 ns before to 0.374 ns after tx_clk at ss, 0.183 before to 0.167
       after at tt and 0.128 before to 0.090 after at ff; the west lanes spread 0.337 ns at ss, both edges, early
       (`lane_skew.rst <lane_skew.rst>`_)
   * - utilization
     - pass: 60,236 standard cells, 46.0% starting and 49.0% final utilization, core 2.47 to 1
   * - scan-shift, reset-fourstate, check-handoff-sdc, sram-margin
     - pass
   * - gate-latency
     - pass: every word 1,408 rx_clk periods after its sample at eight core_clk phases at ss and ff, 16 simulations
       (`gate_latency.rst <gate_latency.rst>`_)

``make link-timing`` matched the timing model to the flat netlist within 0.01 ns at ss, tt and ff and wrote the
link timing table of the integration notes (doc/link_timing.rst).

.. list-table:: Against the layout of release 1.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (1c49394)
     - This layout (57b98d8)
   * - setup, registers and east outputs at ss
     - +1.080 ns, +0.295 ns
     - +1.414 ns, +0.176 ns
   * - hold at ff, func and shift
     - +0.132 ns, +0.067 ns
     - +0.144 ns, +0.053 ns
   * - east output hold at ss
     - +0.130 ns
     - +0.264 ns
   * - slew at ss, worst pin
     - 0.455 ns
     - 0.449 ns
   * - clock-pin slew at tt
     - 123.7 ps
     - 128.3 ps
   * - core_clk skew and insertion at ss
     - 0.436 ns, 3.262 ns
     - 0.474 ns, 3.403 ns
   * - east lanes against tx_clk at ss
     - +0.255 to -0.420 ns
     - +0.374 to -0.286 ns
   * - power at tt, worst static drop
     - 137.1 mW, 0.316%
     - 137.1 mW, 0.315%
   * - standard cells, cell area
     - 60,267, 467,230 um2
     - 60,236, 465,692 um2

Not run or open
---------------

* The cause of DRT-1231 was not found. flow/eco_route.sh routes the named nets, and on an SRAM its neighbouring
  pins' nets, afresh; a layout that stops on it three times fails.
* core_clk insertion at ss is 3.403 ns against 3.5 ns, 0.141 ns nearer the limit than in release 1.2.
* Shift-mode hold at ff is +0.053 ns (u_regs/snapshot[102] to u_regs/tone_step[15]), and the east outputs' hold
  at ff in shift mode +0.067 ns (tx_data[1]).
* While rx_rst_n holds STATUS at 0, config_pending follows the configuration transfer alone, so an rx_rst_n
  assertion between a register or core reset's release and the first status load lets config_pending fall
  before STATUS shows a capture (section Fix, and the interface's row for that case).
* No bench run shows the reads of this fault after core_rst_n (section Tests), or a release that meets a reg_clk
  edge, since the simulation has no delays and the synchronizers never resolve late.
