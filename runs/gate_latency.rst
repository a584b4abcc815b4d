.. written by tests/run_tables.py gate-latency from build/flow/results/sky130hd/iex/base/6_final.v (build/flow/results/sky130hd/iex/base/6_final.odb) at commit 4551ae4

Gate-level latency
==================

`make gate-latency` simulated the final netlist in Icarus Verilog with the testbench tb/iex_latency_tb.sv, through
tests/gate_latency.py, with delays that sign-off's parasitics give at the slow corner (late values) and the fast
corner (early values). Each run drives the quiet case at the west pins and compares the east word of each of the first
144 slots with the reference model. A word's latency is the distance, in rx_clk periods, to the model word that it
equals. The specification requires exactly 1,408 rx_clk periods whatever the core_clk phase.

Every word left exactly 1,408 rx_clk periods after its sample, at all eight phases and both corners.

Phases
------

rx_clk (32.552 ns) and core_clk (12.5 ns) drift against each other, so the phase offset only sets where the run
starts, and each write of the sample FIFO meets the core clock at its own point. Since 48 rx_clk periods come within 4
ps of 125 core periods, the measured writes meet the core clock at only about 48 points, about 0.26 ns apart, which is
wider than the synchronizer's window. Phase k starts core_clk within the k-th eighth of the core period after the
first rx_clk edge. A short calibration run at offset 0 gives the delays of the write pointer and of the core clock at
the first flop of the pointer's synchronizer, and the offset of phase k is the earliest one in its eighth that puts
one of the measured writes into the middle of that flop's setup and hold window (marked placed in the table below).
The testbench lists every pointer change with its margin before the core_clk edge whose flop took it, and whether the
read pointer moved at that edge or the word was taken at it. A change inside the window with either is the case of a
pointer that crosses in the same core cycle as a read.

.. list-table:: Latency at the slow corner
   :header-rows: 1

   * - Phase
     - core_clk offset (ns)
     - Words
     - Latency, rx_clk periods (words)
     - Single match
     - Pointer changes in the window
     - In a read cycle
     - Result
   * - 0
     - 0.015
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 1
     - 1.704
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 2
     - 3.442
     - 144
     - 1,408 (all 144)
     - 96
     - 6
     - 3
     - pass
   * - 3
     - 4.832
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 4
     - 6.431
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 5
     - 7.956
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 6
     - 9.498
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 7
     - 11.080
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass

.. list-table:: Latency at the fast corner
   :header-rows: 1

   * - Phase
     - core_clk offset (ns)
     - Words
     - Latency, rx_clk periods (words)
     - Single match
     - Pointer changes in the window
     - In a read cycle
     - Result
   * - 0
     - 0.154
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 1
     - 1.610
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 2
     - 3.218
     - 144
     - 1,408 (all 144)
     - 96
     - 2
     - 1
     - pass
   * - 3
     - 4.707
     - 144
     - 1,408 (all 144)
     - 96
     - 2
     - 1
     - pass
   * - 4
     - 6.406
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 5
     - 8.186
     - 144
     - 1,408 (all 144)
     - 96
     - 2
     - 1
     - pass
   * - 6
     - 9.470
     - 144
     - 1,408 (all 144)
     - 96
     - 2
     - 1
     - pass
   * - 7
     - 11.021
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass

.. list-table:: Measured pointer changes inside the synchronizer's window
   :header-rows: 1

   * - Corner
     - Phase
     - Write
     - Bit, direction
     - Margin before the edge (ns)
     - Window before the edge (ns)
     - core_clk edge
     - Read pointer moves at the edge
     - Word taken at the edge
   * - slow
     - 0
     - 19
     - 2, rise
     - 0.2590
     - 0.2251 to 0.3096
     - 87
     - no
     - no
   * - slow
     - 0
     - 67
     - 2, rise
     - 0.2630
     - 0.2251 to 0.3096
     - 212
     - no
     - yes
   * - slow
     - 0
     - 115 (placed)
     - 2, rise
     - 0.2670
     - 0.2251 to 0.3096
     - 337
     - no
     - no
   * - slow
     - 1
     - 44
     - 0, rise
     - 0.2320
     - 0.1988 to 0.2809
     - 152
     - no
     - yes
   * - slow
     - 1
     - 92
     - 0, rise
     - 0.2360
     - 0.1988 to 0.2809
     - 277
     - no
     - no
   * - slow
     - 1
     - 140 (placed)
     - 0, rise
     - 0.2400
     - 0.1988 to 0.2809
     - 402
     - no
     - yes
   * - slow
     - 2
     - 26
     - 0, fall
     - 0.3290
     - 0.2559 to 0.4686
     - 105
     - no
     - no
   * - slow
     - 2
     - 31
     - 3, fall
     - 0.3600
     - 0.2611 to 0.4747
     - 118
     - no
     - yes
   * - slow
     - 2
     - 74
     - 0, fall
     - 0.3330
     - 0.2559 to 0.4686
     - 230
     - no
     - yes
   * - slow
     - 2
     - 79
     - 3, fall
     - 0.3640
     - 0.2611 to 0.4747
     - 243
     - no
     - no
   * - slow
     - 2
     - 122
     - 0, fall
     - 0.3370
     - 0.2559 to 0.4686
     - 355
     - no
     - no
   * - slow
     - 2
     - 127 (placed)
     - 3, fall
     - 0.3680
     - 0.2611 to 0.4747
     - 368
     - no
     - yes
   * - slow
     - 3
     - 8
     - 0, rise
     - 0.2320
     - 0.1988 to 0.2809
     - 58
     - no
     - no
   * - slow
     - 3
     - 56
     - 0, rise
     - 0.2360
     - 0.1988 to 0.2809
     - 183
     - no
     - yes
   * - slow
     - 3
     - 104 (placed)
     - 0, rise
     - 0.2400
     - 0.1988 to 0.2809
     - 308
     - no
     - no
   * - slow
     - 4
     - 43
     - 2, fall
     - 0.3950
     - 0.2952 to 0.5114
     - 149
     - no
     - yes
   * - slow
     - 4
     - 91
     - 2, fall
     - 0.3990
     - 0.2952 to 0.5114
     - 274
     - no
     - no
   * - slow
     - 4
     - 139 (placed)
     - 2, fall
     - 0.4030
     - 0.2952 to 0.5114
     - 399
     - no
     - yes
   * - slow
     - 5
     - 20
     - 0, rise
     - 0.2320
     - 0.1988 to 0.2809
     - 89
     - no
     - yes
   * - slow
     - 5
     - 68
     - 0, rise
     - 0.2360
     - 0.1988 to 0.2809
     - 214
     - no
     - no
   * - slow
     - 5
     - 116 (placed)
     - 0, rise
     - 0.2400
     - 0.1988 to 0.2809
     - 339
     - no
     - yes
   * - slow
     - 6
     - 7
     - 3, rise
     - 0.2370
     - 0.2036 to 0.2862
     - 55
     - no
     - yes
   * - slow
     - 6
     - 55
     - 3, rise
     - 0.2410
     - 0.2036 to 0.2862
     - 180
     - no
     - no
   * - slow
     - 6
     - 103 (placed)
     - 3, rise
     - 0.2450
     - 0.2036 to 0.2862
     - 305
     - no
     - yes
   * - slow
     - 7
     - 32
     - 0, rise
     - 0.2320
     - 0.1988 to 0.2809
     - 120
     - no
     - no
   * - slow
     - 7
     - 80
     - 0, rise
     - 0.2360
     - 0.1988 to 0.2809
     - 245
     - no
     - yes
   * - slow
     - 7
     - 128 (placed)
     - 0, rise
     - 0.2400
     - 0.1988 to 0.2809
     - 370
     - no
     - no
   * - fast
     - 0
     - 29
     - 1, fall
     - 0.1150
     - 0.1051 to 0.1403
     - 113
     - no
     - no
   * - fast
     - 0
     - 77
     - 1, fall
     - 0.1190
     - 0.1051 to 0.1403
     - 238
     - no
     - yes
   * - fast
     - 0
     - 125 (placed)
     - 1, fall
     - 0.1230
     - 0.1051 to 0.1403
     - 363
     - no
     - no
   * - fast
     - 1
     - 11
     - 2, fall
     - 0.1150
     - 0.1057 to 0.1409
     - 66
     - no
     - yes
   * - fast
     - 1
     - 59
     - 2, fall
     - 0.1190
     - 0.1057 to 0.1409
     - 191
     - no
     - no
   * - fast
     - 1
     - 107 (placed)
     - 2, fall
     - 0.1230
     - 0.1057 to 0.1409
     - 316
     - no
     - yes
   * - fast
     - 2
     - 89
     - 1, rise
     - 0.0530
     - 0.0494 to 0.0649
     - 269
     - no
     - no
   * - fast
     - 2
     - 137 (placed)
     - 1, rise
     - 0.0570
     - 0.0494 to 0.0649
     - 394
     - no
     - yes
   * - fast
     - 3
     - 71
     - 3, rise
     - 0.0490
     - 0.0453 to 0.0603
     - 222
     - no
     - no
   * - fast
     - 3
     - 119 (placed)
     - 3, rise
     - 0.0530
     - 0.0453 to 0.0603
     - 347
     - no
     - yes
   * - fast
     - 4
     - 5
     - 1, fall
     - 0.1150
     - 0.1051 to 0.1403
     - 50
     - no
     - no
   * - fast
     - 4
     - 53
     - 1, fall
     - 0.1190
     - 0.1051 to 0.1403
     - 175
     - no
     - yes
   * - fast
     - 4
     - 101 (placed)
     - 1, fall
     - 0.1230
     - 0.1051 to 0.1403
     - 300
     - no
     - no
   * - fast
     - 5
     - 88
     - 0, rise
     - 0.0480
     - 0.0448 to 0.0596
     - 266
     - no
     - no
   * - fast
     - 5
     - 136 (placed)
     - 0, rise
     - 0.0520
     - 0.0448 to 0.0596
     - 391
     - no
     - yes
   * - fast
     - 6
     - 65
     - 1, rise
     - 0.0530
     - 0.0494 to 0.0649
     - 206
     - no
     - no
   * - fast
     - 6
     - 113 (placed)
     - 1, rise
     - 0.0570
     - 0.0494 to 0.0649
     - 331
     - no
     - yes
   * - fast
     - 7
     - 47
     - 3, fall
     - 0.1040
     - 0.0946 to 0.1295
     - 159
     - no
     - yes
   * - fast
     - 7
     - 95
     - 3, fall
     - 0.1080
     - 0.0946 to 0.1295
     - 284
     - no
     - no
   * - fast
     - 7
     - 143 (placed)
     - 3, fall
     - 0.1120
     - 0.0946 to 0.1295
     - 409
     - no
     - yes

Not checked
-----------

Icarus Verilog runs no timing check. It leaves out the 479 checks in the kit's cell models and the 4,911 TIMINGCHECK
entries of the SDF, so a setup, hold or pulse width violation neither is reported nor makes a flop unknown. A flop
whose D changes inside its window takes the new value at the clock edge, so the simulation shows one outcome of a
marginal capture and never a metastable one. The kit's synchronizer flop has a negative hold time, so a change between
the end of its window and the clock edge is taken at that edge in simulation and at the next edge in silicon.

The SRAM models of the testbench have no specify block, so the SDF delays of the 8 macros are left out and the macros
answer without delay. Their timing rests on sign-off's static analysis with the typical-only views.

Words that equal several model words within 64 rx_clk periods take the nearest match, so their latency holds by
construction. Only the words counted under single match show their latency directly. The typical corner, clock jitter,
the register port (idle) and other input cases are not simulated.
