Placement of the trial netlist
==============================

The block at 16 channels was placed by the committed flow at commit caad6f5 (``make ci`` on a clean checkout:
yosys, the designed floorplan, taps, the power grid, timing-driven global placement, repair and detailed
placement, on 8 threads). The whole CI flow part took 26 minutes. Timing was read by ``make timing``
(flow/report_timing.tcl) at the slow corner (ss, 1.60 V, 100 C) with ideal clocks, placement parasitics, the
specification's uncertainties and 5% derates (10% on the macros, which have typical views only).

.. list-table:: Worst setup slack after detailed placement
   :header-rows: 1

   * - Group
     - Worst endpoint
     - Slack (ns)
   * - core_clk
     - u_excision/read_word[29], from u_hold0 dout0
     - +2.27
   * - rx_clk
     - u_rx/rise_data[7] (west capture)
     - +2.28
   * - reg_clk
     - u_regs/reg_rdata[29]
     - +23.99
   * - tx_clk
     - tx_data[10] (east output)
     - -1.19
   * - asynchronous (recovery)
     - u_detector/rotated_re[1]
     - +6.96

The core_clk result meets the trial target (no worse than -0.63 ns, 5% of the period) with 2.27 ns to spare.
The worst core path is the engine's read of the hold buffer: the macro gives dout0 0.43 ns after the falling edge
(typical view with 10% derate, an estimate), and six wire buffers carry it from the east column to the excision
unit's read register.
In the placements made while the flow was developed, the worst core path was instead the derotation's
digit-product sum in the detector, at +2.15 to +2.25 ns, so the two lie close together.

The east outputs miss by about 1.2 ns because the clocks are still ideal. tx_clk is generated on its port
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
     - 53,906
   * - Cell area
     - 367,778 um2
   * - Macros
     - 8, 1.995 mm2
   * - Utilization (cells, taps and macros over the core)
     - 48.0% (46.0% from the synthesized area)

Not yet run: clock tree synthesis, scan stitching, routing and every check that needs them. Slew repair left
violations of the 0.5 ns transition limit on the polyphase coefficient ROM outputs (up to 1.36 ns); they are
repaired again after the clock tree.
