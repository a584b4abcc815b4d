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
