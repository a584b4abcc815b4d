Release 1.0
===========

Verdict
-------

``signoff run signoff/iex.toml --release -j 7`` (signoff 1.6d) printed

::

    SIGNOFF PASS iex: 31 passed; not applicable: frozen, levels, faults

in a clean worktree of commit 0e44107, which carries the tag v1.0. The run took 50 minutes (14:51 to 15:41 UTC on
2026-12-24), most of it in drc (2,995 s from the start). Nothing was open: there is no pending list, and --release
left no check out (not_run is empty in report.json).

The three checks that had nothing to judge:

* frozen: the configuration freezes nothing.
* levels: no macro is a hardened block with a GDS and no netlist (the eight SRAMs are the kit's).
* faults: the configuration lists no [[fault]]. The project's planted faults run from make instead (README,
  section Building and testing).

What the run judged
-------------------

The worktree's build folder was the build of the run of record: ``make gds`` in a clean checkout on the flow stages
of commit cd4a010, the ECO stages of commits 3f23233, 549e197 and f843e06, then the finish stage, with
``make handoff`` and ``make extraction`` after it (runs/closure.rst, section The run of record). Nothing was rebuilt
at 0e44107. Between cd4a010 and 0e44107 the RTL, the bench, the constraints and design.json are unchanged, and the
flow's changes are the ECO stages that made this build, the hand-off and model targets that wrote the views,
and the project's checks. The tracked files of the worktree were dated 2026-01-01, before the build, so that no
built file looks older than its sources. After the release run, make rebuilt the ECO stages from 5_4_eco.odb at
commit d4b541b, and their three databases are byte for byte equal to this build's (runs/closure.rst, section The
slew ECO).

The run read these files, with the SHA-256 digests that report.json gives:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - File
     - SHA-256 (first 16 digits)
   * - build/flow/results/sky130hd/iex/base/6_final.gds
     - 550c99c89cf98b0c
   * - build/flow/results/sky130hd/iex/base/6_final.odb
     - 2db8c0f45dc48355
   * - build/flow/results/sky130hd/iex/base/1_2_yosys.v
     - cb4ee8526d59014a
   * - views/iex_top_ss_100C_1v60.lib (equal to build/handoff/)
     - e9768123cc9837a6
   * - views/iex_top_tt_025C_1v80.lib (equal to build/handoff/)
     - 5322b348c1aea16c
   * - views/iex_top_ff_n40C_1v95.lib (equal to build/handoff/)
     - 873f38bcb024ccae

Figures
-------

Every figure of the run equals the one in runs/signoff.csv, which the recorded run at commit 2fc4aeb wrote
(record: 20 of 20 items passed). runs/signoff.csv is therefore unchanged by this release.

.. list-table:: From report.json of the release run
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Setup slack, worst over both modes and corners
     - +0.250 ns (func, ss, east output tx_data[4]); +0.398 ns at tt, +0.463 ns at ff
   * - Hold slack, worst
     - +0.080 ns (shift, ff); func: +0.096 ns at ss, +0.261 ns at tt, +0.140 ns at ff
   * - Shift mode setup
     - +5.788 ns at ss
   * - Slew, worst pin
     - 0.463 ns at ss (u_hold2/u_macro/addr1[5]), limit 0.5 ns; no pin over at any corner
   * - Clock-pin slew
     - 144.5 ps at tt (u_tx/u_frame_out/rise_q), limit 150 ps
   * - Register-port skew at ss
     - core_clk 0.136 ns, rx_clk 0.464 ns, reg_clk 0.032 ns (func); scan_clk 0.957 ns (shift)
   * - Static IR drop
     - VDD 0.315% (5.67 mV), VSS 0.291% (5.23 mV), limit 3%
   * - Power at tt on the bench's workload
     - 136.6 mW, of which 85.7 mW in the macros (Liberty and power.macro_mw)
   * - Routing
     - 0 router violations, 0 opens, 0 shorts, no signal above met4; antenna clean
   * - DRC and LVS
     - 236 KLayout rules, no marker; LVS compared 422,601 instances, 58,346 nets and 133 ports, no fault
   * - Cells
     - 48,033 synthesized, 59,632 placed; 463,381 um2 of standard cells
   * - Die and core
     - die 3,532.80 x 1,447.04 um (5.112 mm2, goal at most 5.15 mm2); core 3,522.68 x 1,425.28 um
   * - Bench
     - latency 1,408 rx_clk periods, 2.0 core_clk cycles per sample; 99.9% of lines, 99.6% of branches
   * - Mutants
     - 28 of 30 over all modules, 16 of 20 in control logic
   * - Timing exceptions
     - 31, over 5,740 endpoints

Notes of the run
----------------

The run's notes say what it left out or estimated. They are the same as in the recorded run:

* Paths through the SRAMs are estimates, since their timing views are typical only (slack). The project's
  ``make sram-margin`` reads the margins that this calls for (doc/integration.rst, section SRAM timing views).
* The macros' power is only what Liberty and power.macro_mw state, so power and IR drop are estimates (power).
* The SRAMs are black boxes to drc and lvs, and density was not checked (drc).
* 29 of 14,504 compare points of the RTL check rest on 20,000 random cycles, not on a proof (rtl); equiv and rtl
  compare with scan_en = 0 only.
* Mutants 17, 25, 96, 98, 100 and 107 survive the bench. ``make check-mutant-proofs`` proves that 17, 25, 96,
  100 and 107 change no output, and that 98 only makes sweep_seen rise one core_clk cycle early, which no check
  from the specification can see; 98 stays listed as a weakness of the bench (runs/closure.rst, section Mutant
  miters).
* The multicycle paths and false paths inside one clock at constraints/iex_func.sdc lines 65 to 68 rest on the
  project's proofs and assertions, which signoff does not prove (exceptions).

The project's checks
--------------------

``make checks`` ran on the same build from a worktree of commit 1540563, which adds the SRAM margin check to the
list, and all eight checks passed: clock-report, lane-skew, utilization, scan-shift, reset-fourstate,
check-handoff-sdc, sram-margin and gate-latency (runs/closure.rst, section The run of record). The release run does
not run them; they are the project's own checks.
