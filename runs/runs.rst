Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS core_clk (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - Trial synthesis, 32 channels
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 56,750 cells
   * - Trial synthesis, 16 channels
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 48,193 cells
   * - Placement of the trial netlist
     - detailed placement
     - +2.27 (ss, ideal clocks)
     - -15.21 (east outputs only)
     - not timed
     - not routed
     - not routed
     - 53,906 cells, 367,778 um2

   * - Clock tree trial, stock tree builder
     - clock tree
     - -5.24 (ss, propagated)
     - -84.89
     - -2.81 (rx_data into the west capture flops)
     - not routed
     - not routed
     - not recorded

Records: `Trial synthesis and the channel count <trial_synthesis.rst>`_ and
`Placement of the trial netlist <placement.rst>`_ and
`Clock tree trial with the stock tree builder <cts_trial.rst>`_.
