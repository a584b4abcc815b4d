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

   * - Routing trial, stock tree (variant trial)
     - global route, stopped
     - not timed
     - not timed
     - not timed
     - 35 (all at u_hold0's top face)
     - not routed
     - 53,906 cells
   * - Scan and designed trees, macro tops 1.5 um above the tile grid (variant base)
     - global route, stopped
     - +1.63 after the tree (ss, placement parasitics)
     - not recorded
     - -0.57 at ff (reg_clk inputs)
     - 16 (all at u_hold0's top face)
     - not routed
     - not recorded
   * - First full pass (variant aligned)
     - GDS, full sign-off
     - +0.842 registers; east outputs -0.408 (ss, extracted)
     - not recorded
     - +0.138 registers at ff; east -0.598 at ss; shift -0.336 at ss
     - 0
     - 0 router violations; sign-off DRC and LVS clean
     - 58,185 instances, 48.4% of the core
   * - Closure trial, working tree (variant base)
     - hold repair
     - east outputs -0.51 at ss (forward cells removed at the floorplan); core_clk insertion 3.618 ns
     - not recorded
     - shift -4.53 from ideal port budgets; its repair broke func setup by -1.96
     - not routed
     - not routed
     - 352 SRAM output buffers
   * - Closure run of record, clean checkout (eb63fcd to e2a3ca5)
     - global route, stopped
     - +0.40 after hold repair (func, ff, placement parasitics); core_clk insertion 3.381 ns at ss
     - not recorded
     - +0.15 at ff (func); shift repaired with 104 buffers
     - 133 (around u_hold0, u_hold2 and the read channel)
     - not routed
     - 412,179 um2 of cells, 48.9% of the core after placement

   * - Closure, wider read channel, clean checkout (7f8322d to bc2ada6)
     - GDS, full sign-off
     - +1.411 registers, +0.221 east outputs (ss, extracted)
     - not recorded
     - +0.143 at ff (func); shift lanes +0.044 at ff (extracted; -0.043 after the tree with placement parasitics)
     - 0
     - 0 router violations; the final netlist could not be read, so equiv, power and ir did not run
     - 5.112 mm2 die
   * - Closure, run of record, clean checkout (ac012bb to 4551ae4)
     - GDS, full sign-off
     - +1.506 registers, +0.257 east outputs (ss, extracted)
     - not recorded
     - +0.141 at ff (func), +0.089 at ff (shift)
     - 0
     - 0 router violations; DRC and LVS clean; slew open (582 pins at ss), clock-pin slew open (8 pins at tt)
     - 59,118 cells, 445,290 um2, 48.6% of the core
   * - Slew stage (1db846b), clean checkout
     - clock tree and hold; routing stopped at the end of the session
     - +0.06 after func hold repair (ff, placement parasitics)
     - not recorded
     - +0.11 at ff (func), +0.10 (shift)
     - not routed
     - not routed
     - 7 pins over the slew limit at ss after the stage, from 544
   * - Second closure run, clean checkout on a new machine (6390a3b placement, cd4a010 from the slew stage)
     - GDS, full sign-off
     - +0.250 (ss, extracted)
     - not recorded
     - -0.136 at ff on 2 endpoints, both modes
     - 0
     - 0 router violations, DRC and LVS clean; 1 antenna net, 97 slew pins at ss
     - 462,720 um2 of cells, die 5.112 mm2
   * - Slew ECO (3f23233) on that database
     - ECO routed, 0 router and 0 antenna violations
     - not timed after routing
     - not recorded
     - +0.140 at ff (func) in the ECO's own timing, with the changed nets estimated
     - not applicable
     - sign-off's extraction failed: 36 clock nets with the tree's rule in pieces
     - 30 cells added, resized or moved
   * - Clock step (549e197) and finish, the second run of record, sign-off at 549e197
     - GDS, full sign-off
     - +0.250 (ss, extracted; registers +1.407)
     - 0
     - +0.141 at ff (func), +0.080 (shift)
     - 0
     - 0 router violations, DRC, LVS and antenna clean; slew over 0.5 ns on 5 pins at ss
     - 463,078 um2 of cells
   * - Route-following cuts (f843e06) and finish, the run of record, sign-off at 2fc4aeb
     - GDS, full sign-off, all project checks
     - +0.250 (ss, extracted; registers +1.407)
     - 0
     - +0.140 at ff (func), +0.080 (shift)
     - 0
     - 0 router violations, DRC, LVS and antenna clean; no pin over the slew limit (worst 0.463 ns at ss)
     - 463,381 um2 of cells, 59,632 placed cells
   * - Release run, --release at 0e44107 (tag v1.0) on the run of record's build
     - SIGNOFF PASS, 31 checks passed, nothing pending
     - +0.250 (ss, extracted)
     - 0
     - +0.140 at ff (func), +0.080 (shift)
     - 0
     - 0 router violations, DRC, LVS and antenna clean; no pin over the slew limit
     - 463,381 um2 of cells, 59,632 placed cells
   * - Reset repair, the RTL of 9d7eade with the slew ECO's antenna check of 8b4f7ce from a clean checkout,
       sign-off at a44027a; its record is runs/reset_repair.rst as of commit 081d4a9
     - GDS, full sign-off, all project checks; SIGNOFF FAIL
     - +0.404 (ss, extracted; registers +1.523)
     - 0
     - +0.136 at ff (func), +0.111 (shift); east outputs -0.158 at ss, 16 endpoints
     - 0
     - 0 router violations, DRC, LVS and antenna clean; slew 0.544 ns on 2 pins at ss; clock-pin slew 199.6 ps
       at tt on 15 pins
     - 464,716 um2 of cells, 59,833 placed cells
   * - Reset repair with the east ECO stage, the run of record: make gds from an empty build at 081d4a9, then at
       a64f1d2; sign-off --record at 2aaad33
     - GDS, full sign-off, all project checks; SIGNOFF FAIL on the stale pending rows alone
     - +0.304 (ss, extracted; registers +1.523)
     - 0
     - +0.136 at ff (func), +0.111 (shift); east outputs +0.098 at ss
     - 0
     - 0 router violations, DRC, LVS and antenna clean; worst slew 0.437 ns at ss; clock-pin slew 132.0 ps at tt
     - 464,788 um2 of cells, 59,839 placed cells
   * - Release run, --release at 8274ded on the run of record's build
     - SIGNOFF PASS, 31 checks passed, nothing pending
     - +0.304 (ss, extracted)
     - 0
     - +0.136 at ff (func), +0.111 (shift)
     - 0
     - 0 router violations, DRC, LVS and antenna clean; no pin over the slew limit
     - 464,788 um2 of cells, 59,839 placed cells
   * - Register port repair, make rebuilt from the route stage at 52be15d; sign-off --record at c42ae0c on that
       build
     - GDS, full sign-off; SIGNOFF FAIL on electrical
     - +0.295 (ss, extracted; registers +1.080)
     - 0
     - +0.132 at ff (func), +0.067 (shift); east outputs +0.130 at ss
     - 0
     - 0 router violations, DRC, LVS and antenna clean; slew 0.547 ns on u_hold1/u_macro/din0[14] at ss
     - 467,150 um2 of cells
   * - Register port repair, the run of record: make gds in one invocation from an empty build, flow of 468af24;
       sign-off --record at 6c6c6d2
     - GDS, full sign-off, all project checks; SIGNOFF PASS
     - +0.295 (ss, extracted; registers +1.080)
     - 0
     - +0.132 at ff (func), +0.067 (shift); east outputs +0.130 at ss
     - 0
     - 0 router violations, DRC, LVS and antenna clean; worst slew 0.455 ns at ss; clock-pin slew 123.7 ps at tt
     - 467,230 um2 of cells, 60,267 placed cells
   * - Release run, --release at 1c49394 on the run of record's build
     - SIGNOFF PASS, 31 checks passed, nothing pending
     - +0.295 (ss, extracted)
     - 0
     - +0.132 at ff (func), +0.067 (shift)
     - 0
     - 0 router violations, DRC, LVS and antenna clean; no pin over the slew limit
     - 467,230 um2 of cells, 60,267 placed cells

   * - config_pending repair, first build: make gds at b2e72e2 from an empty build folder
     - stopped in the split stage's routing on DRT-1231 (u_hold1/u_macro/dout0[1] to [3])
     - not timed
     - not timed
     - +0.142 at ff (func), +0.037 (shift), slew ECO's own figures
     - 0
     - 47 violations left when routing stopped
     - not measured
   * - config_pending repair, the first build continued by make at 6ef374e from the split stage; sign-off --record
       at 57b98d8
     - GDS, full sign-off, all project checks; SIGNOFF PASS
     - +0.176 (ss, extracted; registers +1.414)
     - 0
     - +0.144 at ff (func), +0.053 (shift); east outputs +0.264 at ss
     - 0
     - 0 router violations, DRC, LVS and antenna clean; worst slew 0.449 ns at ss; clock-pin slew 128.3 ps at tt
     - 465,692 um2 of cells, 60,236 placed cells
   * - config_pending repair, the run of record: make gds at 6ef374e in one invocation from an empty build folder
     - GDS; 6_final.odb equal to the continued build's (SHA-1 8ddfd8f8)
     - as the continued build
     - 0
     - as the continued build
     - 0
     - as the continued build
     - as the continued build
   * - Release run, --release at b0ec096 on the run of record's build
     - SIGNOFF PASS, 31 checks passed, nothing pending
     - +0.176 (ss, extracted)
     - 0
     - +0.144 at ff (func), +0.053 (shift)
     - 0
     - 0 router violations, DRC, LVS and antenna clean; no pin over the slew limit
     - 465,692 um2 of cells, 60,236 placed cells
   * - Rebuild on a new machine: make gds at 2663f30 in one invocation from an empty build folder (RTL, constraints
       and flow as at 6ef374e), 21:21 to 00:54 UTC beside a CI run
     - GDS; 6_final.odb equal to the run of record's (SHA-1 8ddfd8f8); the split stage's routing stopped once on
       DRT-1231 at u_hold1/u_macro/dout0[1] and its second attempt completed; make handoff gave timing models equal to views/
     - as the run of record
     - 0
     - as the run of record
     - 0
     - as the run of record
     - as the run of record
   * - Release run, --release at 37147b6 (bench with the threshold_idle case) on the rebuild
     - SIGNOFF PASS, 31 checks passed, nothing pending; mutants 28 of 30, 17 of 20 in control logic
     - +0.176 (ss, extracted)
     - 0
     - +0.144 at ff (func), +0.053 (shift)
     - 0
     - 0 router violations, DRC, LVS and antenna clean; no pin over the slew limit
     - 465,692 um2 of cells, 60,236 placed cells

Records: `config_pending repair <status_pending_repair.rst>`_ and `Register port repair <port_repair.rst>`_ and `Reset repair <reset_repair.rst>`_ and `Release 1.0 <release_1.0.rst>`_ and `Closure pass <closure.rst>`_ and `First full pass <first_pass.rst>`_ and `Trial synthesis and the channel count <trial_synthesis.rst>`_ and
`Placement of the trial netlist <placement.rst>`_ and
`Clock tree trial with the stock tree builder <cts_trial.rst>`_.
