First full pass
===============

This pass took the 16-channel netlist through scan insertion, the planned clock trees, routing and GDS, and ran the
full sign-off in both modes. It started from the placement of the trial netlist (`placement.rst <placement.rst>`_) and
the stock clock-tree trial (`cts_trial.rst <cts_trial.rst>`_). The RTL changed once on the way: iex_ddr_out
instantiates its three xor gates and its falling-edge flop as kit cells, so all 18 east stages are built from the
same cells (commit 5149cf7).

Routing the stock tree
----------------------

The stock-tree database of the trial was routed first, as a trial variant, to learn the router's behaviour on this
floorplan. Global routing stopped with congestion::

    [INFO GRT-0096] Final congestion report:
    met2            507104         96173           18.97%             0 /  1 / 30
    Total          1759873        266563           15.15%             1 /  3 / 35
    [ERROR GRT-0116] Global routing finished with congestion.

Usage was 15% overall. Every overflow lay in one tile row, 476.1 to 483.0 um, along the top face of u_hold0, and on
the nets of its dout1 pins (``comment: capacity:0 usage:1 overflow:1``). Lower layer adjustments (0.2 in place of
0.35 on met2) left 51 overflows in the same places, so capacity in general was not the cause. A region adjustment
of 0.0 over the macro faces made the router report negative reductions (``met2 824172 92568075 -11131.65%``) and was
dropped. With congestion allowed, antenna repair then failed (``[ERROR GRT-0232] Routing congestion too high``).

The macro's top edge stood 0.8 um above a multiple of the router's 6.9 um tile pitch, so the macro covered the
bottom 0.8 um of the tile row that holds its top-face pins. Such a row has almost no vertical capacity. A second
placement with the top edge 1.5 um above the grid gave the same picture (16 overflows, all on the dout1 nets of
u_hold0). In a scratch global route on that database, with the three hold-buffer macros moved so that their top
edges lay on the tile grid, the overflow rows at the macro faces were gone; with 1.2 and 3.45 um above the grid
they stayed (22 and 12 tiles at u_hold0's face).

Fix: flow/floorplan.tcl puts the top edges of u_branch and the hold-buffer macros on the 6.9 um grid, and
flow/check_floorplan.tcl holds them there.

East stages and the forwarded clock
-----------------------------------

After the designed tree the flow's repair reported the east outputs at -3.76 ns. That figure came from a session
with both corners loaded, which mixes a generated clock's latency. With the slow corner alone, tx_frame missed hold
by 1.00 ns. The path report showed why: the timer took tx_clk's rising edge through the falling-edge flop of the
tx_clk stage (``u_tx/u_clk_out/u_fall_flop/CLK_N`` from a falling rx_clk), which only ever makes tx_clk fall. The
xor makes the forwarded clock non-unate, and neither set_sense on its output nor on the flop outputs changed the
choice. Repair had also put two buffers between the tx_clk stage's xor and its port and one on its falling flop's
output, and sized the 18 output buffers differently.

flow/east_stages.tcl now removes those buffers, gives every stage the same xor and output buffer, and keeps the
stages from later repair. For the flow's own timing only, it disables the tx_clk stage's arc from the falling flop's
side of the xor, so that repair does not chase the false miss. Sign-off's constraints keep the arc. With the
uniform stages, the slow corner and placement parasitics:

.. list-table::
   :header-rows: 1

   * - East outputs, slow corner, placement parasitics
     - Before
     - After
   * - Worst hold, sign-off's constraints
     - -1.003 ns (tx_frame)
     - not rerun
   * - Worst hold, tx_clk through its rising flop
     - -0.161 ns (tx_frame)
     - +0.16 ns (tx_frame)
   * - Worst setup, tx_clk through its rising flop
     - -0.10 ns (tx_data[12])
     - +0.01 ns (tx_data[2])

The per-lane skew report (flow/lane_skew.tcl) times each lane against the tx_clk stage on the same edge, without
the generated clock, and is the project's own measure of the ±0.6 ns window.

Clock trees
-----------

flow/clock_tree.tcl builds core_clk as an H-tree of clkbuf_16 from the mux, moved to the tree's centre, to taps of
about 700 um, with each unit's clock gate cloned for every cluster of up to 36 sinks and a buffer of the gate's
delay ahead of each ungated cluster. The 26 west capture flops share one net beside their pins. A trunk of
clkbuf_16 carries rx_clk to the east mux, and all 36 flops of the east stages hang on one leaf net. The stock
builder grows only the rest of the west branch, the rest of the east branch and reg_clk. flow/clock_report.tcl
measured the scan netlist after the tree, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Clock (target skew, insertion)
     - Corner
     - Skew (ns)
     - Insertion (ns)
   * - core_clk, 3,743 sinks (0.6, 3.5)
     - slow
     - 0.402
     - 3.417
   * - core_clk
     - fast
     - 0.167
     - 1.337
   * - core_clk
     - typical
     - 0.257
     - 1.959
   * - rx_clk, 26 capture flops (0.5, 3.0)
     - slow
     - 0.306
     - 1.301
   * - rx_clk
     - fast
     - 0.114
     - 0.482
   * - rx_clk
     - typical
     - 0.195
     - 0.737

The stock trial's database gave 1.172 ns of skew and 5.922 ns of insertion for core_clk at the slow corner, and the
report fails on it.

Scan
----

Every one of the 4,686 flops became its scan twin (29,339 um2 more cell area, 9.3% of the synthesized cells). The
chains are listed in the plan. flow/check_scan.tcl traces them from the database, and tests/scan_shift.py shifts
a random pattern, zeros and ones through all eight chains in Icarus. On a stitched copy of the placed trial
netlist every chain returned its pattern bit for bit. The four-state reset simulation failed there on scan_out[6],
whose chain ended on a flop without reset; chains now end on a flop that reset clears.

Hold repair at one corner
-------------------------

The flow's repair after the tree left 203 hold endpoints and inserted two buffers (``[WARNING RSZ-0064] Unable to
repair all hold checks within margin``). Timed at the fast corner alone with the committed constraints, the reg_clk
inputs missed hold by 0.57 ns (u_regs/reg_ack). With both corners in one session the flow mixes their clock
latencies at the reference pins of the port budgets. flow/hold.tcl repairs hold in a session with the fast corner
and the committed constraints only, between the tree and routing (``worst slack min -0.57`` before, ``-0.00``
after, about 100 buffers).

Routing
-------

With the macro faces on the tile grid, global routing still overflowed by one track in four tiles at the mouth of
the channel between u_hold1 and u_hold2 (met3 adjustment 0.1). With met3 at 0.0 and met1 at 0.35 it finished clean
(``Total 2203182 282886 12.84% 0 / 0 / 0``, 2,679,201 um of wire). Detailed routing went from 27,448 violations after
the first pass to none, and antenna repair then left no violation (``[INFO ANT-0002] Found 0 net violations``). The
final netlist holds 58,185 instances (1,358 of them antenna diodes, eight macros) and 39,355 taps; utilization is
48.4% of the core (`make utilization`).

The clock-tree script had named 1,439 nets after the buffers that drive them, which Verilog cannot hold, and sign-off
stopped on the netlist (``Cannot add cell `\core_clk_cluster_0' because a signal with the same name was already
created``). A script renamed those nets in the finished database. The same clash came back from flow/cts.tcl in the closure pass, and the ECO stage (flow/eco.tcl) now renames such nets.

Sign-off
--------

``signoff run signoff/iex.toml -D variant=aligned -j 8 --record`` on the routed database (flow variant aligned):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, constrained, exceptions
     - pass
   * - structure, crossings, antenna, placement, grid, equiv, routing, macros, power, parasitics, corners, ir, rtl, lvs
     - pass; each failed only on its stale pending row, since removed
   * - gatesim
     - 21 of 22: test=shift,seed=9 fails on the final netlist from all four starts
   * - slack
     - 37 of 45: east outputs and shift-mode hold
   * - electrical
     - 7 of 19: slew on the test_mode net, SRAM output loads
   * - clocks
     - not judged: a [[timing.offset]] name matched no register. Rerun with the names as patterns (``--only
       clocks,sdc,slack``): 13 of 16, port skew of u_rx_east_rst_sync/release_n 1.567 ns from the rx_clk mean, and
       clock-pin slew of 193 ps at typical on 34 east-branch pins
   * - sdc
     - 22 of 23: no functional-mode budget for scan_out. Passes in the rerun
   * - drc
     - pass; failed only on its stale pending row, since removed (density not checked)

Slack at the slow corner (ss, 1.60 V, 100 C, max RC) and the fast corner (ff, 1.95 V, -40 C, min RC):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup, registers (ns)
     - Worst hold, registers (ns)
     - Ports
   * - func, ss
     - +0.842 (u_hold0 dout0 to u_excision/read_word[24])
     - +0.601
     - east setup -0.408, east hold -0.598, scan_out setup -0.11 (half-period budget, since cut to a quarter)
   * - func, ff
     - +3.049 (rx_data[5] into u_rx/rise_data[5])
     - +0.138
     - east hold met (+0.121)
   * - shift, ss
     - +4.640
     - -0.336 (u_regs/status_req to u_regs/u_core_sync/meta[0])
     -
   * - shift, ff
     - +7.912
     - -0.192
     -

The east misses come from the timer's view of the forwarded clock described above. The project's lane report
times each lane against the tx_clk stage on its own edge, and all lanes lie within -0.411 and +0.288 ns of tx_clk at
the slow corner. The shift-mode misses are functional paths between trees (the status request into the core
synchronizer), which shift mode times because every tree then runs on scan_clk.

Static IR drop at the workload's power, fed at the strap ends on all four edges, was 5.34 mV (0.30%) on VDD and
4.77 mV (0.27%) on VSS.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report (`make clock-report`), sign-off's SPEFs
     - pass: core_clk 0.402 ns skew and 3.449 ns insertion at ss, 0.161 and 1.267 at ff; rx_clk at the capture flops
       0.312 and 1.279 at ss
   * - Lane skew (`make lane-skew`)
     - pass: west spread 0.007 ns per edge and 0.330 ns over both edges at ss; east -0.411 to +0.288 ns at ss
   * - Utilization (`make utilization`)
     - pass: 46.0% at the start, 48.4% at the end
   * - Scan shift (`make scan-shift`)
     - pass: eight chains, 4,686 flops, every pattern returned bit for bit
   * - Four-state reset (`make reset-fourstate`)
     - pass: no unknown control output after reset
   * - Gate-level latency (`make gate-latency`)
     - pass: 1,408 rx_clk periods for every word at all eight phases, ss and ff, with SDF from sign-off's SPEFs;
       tx_clk leaves 4.83 to 4.94 ns after rx_clk at ss. Icarus runs none of the models' timing checks, and the
       SRAMs take their delays from tb/models, which have no specify block

In the rerun the scan_out paths met their quarter-period budget, and the slack misses were the east ports and
shift-mode hold alone. The east reset synchronizer is now listed under [[timing.offset]], and that is not rerun.

Not done in this pass: the ECO that repairs the test_mode slew, the SRAM output loads, the east-branch clock slew
and the shift-mode hold on the routed database; the diagnosis of the gate-level shift run; and a rebuild from the
current files, which place the west capture flops at the core's edge.

RTL freeze
----------

The RTL is frozen at commit 5149cf7, the last change to rtl/. From here an RTL change needs a reason from a report,
a review or a failing test. Coverage is part of CI (99.9% of lines and 99.6% of branches). Five mutants of sign-off's
draw survive the bench. No better test was found for them, and each stays listed here as a weakness of the bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - 16, S of u_rx_east_mux stuck at 0
     - its A0 input is the west mux's output, which already selects scan_clk in shift mode, so the east root carries
       the same clock either way
   * - 24, u_detector.lag_second_middle never reset
     - every stream reset holds both operands at 0 across a gated detector edge, which loads 0
   * - 96, the test_mode select of u_rx_east_rst_sync inverted
     - a k-induction miter of the east outputs held, as long as test_mode falls only while rx_rst_n and core_rst_n are
       low, which the interface requires
   * - 98, sweep_seen updated on the other core phase
     - the bit rises one core cycle early and is equal after every sample pair; only a status capture in that cycle
       can see it, and the status is specified as a few cycles old
   * - 107, u_core_seen_rst_sync.meta never reset
     - a miter of the west domain held under the same conditions as 96

The miters were run outside the repository and are not part of it.
