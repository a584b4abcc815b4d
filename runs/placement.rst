Placement of the trial netlist
==============================

The first full placement of the block at 16 channels ran through the committed flow (``make place``: yosys,
the designed floorplan, taps, the power grid, timing-driven global placement, repair and detailed placement) on
8 threads. Global placement took about 12 minutes. Timing was read from the flow's own report at the slow corner
(ss, 1.60 V, 100 C) with ideal clocks, the specification's uncertainties and 5% derates.

.. list-table:: Worst setup slack after detailed placement
   :header-rows: 1

   * - Group
     - Worst endpoint
     - Slack (ns)
   * - core_clk
     - u_detector/rotate_sum[14]
     - +2.15
   * - rx_clk
     - u_rx/fall_data[4] (west capture)
     - +2.27
   * - reg_clk
     - u_regs/reg_rdata[12]
     - +24.12
   * - tx_clk
     - tx_frame (east output)
     - -1.08
   * - asynchronous (recovery)
     - u_detector/window_slot[5]
     - +6.93

The core_clk result meets the trial target (no worse than -0.63 ns, 5% of the period) with 2.15 ns to spare.
The worst core path is the derotation's digit-product sum in the detector: a flop with 73 loads buffered in
three stages, then about 25 gates of carry logic. It sets the margin that the clock tree's skew and the
extracted wires will take.

The east outputs miss by about 1.1 ns because the clocks are still ideal. tx_clk is generated on its port
through the same DDR stage as the lanes, and with ideal clocks the launch flops' clock-to-output and the XOR
count against a tx_clk edge with no latency. The check becomes meaningful only once the east leaf is built,
when the shared tree is a clock path on both sides; it stays open until then.

.. list-table:: Placed design
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3,364.9 x 1,523.2 um (2.2 to 1)
   * - Core
     - 3,344.66 x 1,501.44 um
   * - Cells (no taps, no macros)
     - 53,951
   * - Cell area
     - 368,077 um2
   * - Macros
     - 8, 1.995 mm2
   * - Utilization (cells and macros over the core)
     - 47%

Not yet run: clock tree synthesis, scan stitching, routing and every check that needs them. Slew repair left
violations of the 0.5 ns transition limit on the polyphase coefficient ROM outputs (up to 1.36 ns); they are
repaired again after the clock tree.
