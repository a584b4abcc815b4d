Clock tree trial with the stock tree builder
============================================

The placed trial netlist at 16 channels was taken through ``make cts`` once, with the tree builder's own
settings and no clock structure of the project's yet, to see where the stock tree stands against the
specification's clock targets. It is a failed run, kept for its diagnosis. Timing is the flow's report at the
slow corner with propagated clocks and placement parasitics.

.. list-table:: Tool figures after the stock tree
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack (whole block)
     - -5.24 ns
   * - Total negative slack
     - -84.89 ns
   * - core_clk setup skew (u_seq/pair_active to u_polyphase_cg/u_gate/CLK)
     - 4.22 ns, source latency 6.21 ns
   * - rx_clk setup skew (u_rx/rd_first to u_tx/capture_first)
     - 2.83 ns, source latency 6.83 ns
   * - Hold, rx_data[11] into u_rx/rise_data[11]
     - -2.81 ns

The lines that decide the next work, from the tool's report::

     6.21 source latency u_seq/pair_active$_DFFE_PN0P_/CLK ^
    -2.24 target latency u_polyphase_cg/u_gate/CLK ^
     4.22 setup skew

    1.29    0.00    0.99 ^ u_rx_west_mux/u_mux/A0 (sky130_fd_sc_hd__mux2_4)
    1.62    0.01    2.93 ^ u_rx_west_mux/u_mux/X (sky130_fd_sc_hd__mux2_4)
    0.10    0.00    3.68 ^ delaybuf_2_rx_clk/X (sky130_fd_sc_hd__clkbuf_16)

Diagnosis:

- The builder balances the ungated core_clk registers (the sequencer, the FIFO read side, the register file's
  core side) against the leaves behind the five clock gates. The sequencer's flops end up 6.2 ns down the tree
  while the gates' clock pins sit at 2.2 ns, so the gate enable from u_seq/pair_active loses about 4 ns. The
  planned H-tree, with the gates placed at its taps and cloned per leaf cluster, puts the enable's launch and
  the gates on one level.
- rx_clk is treated as one tree, so the west capture flops were delayed with clkbuf_16 chains to match the east
  branch at the end of the trunk. That breaks hold at the west pins by 2.8 ns and the capture-insertion target.
  The plan keeps the two branches apart: the west branch and the trunk must be built as separate clock nets
  (clock_tree_synthesis -clk_nets), and never balanced against each other.
- The rx_clk pin drives the west test mux directly with 0.30 pF of load (1.29 ns slew), and the mux drives
  0.37 pF (1.62 ns slew). The port and each mux output need a clock buffer before the first branch.

Not run: routing and every later stage. The trial database is not kept, and the figures above are the tool's.
