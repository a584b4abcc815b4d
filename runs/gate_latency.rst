.. written by tests/run_tables.py gate-latency from build/flow/results/sky130hd/iex/base/6_final.v (build/flow/results/sky130hd/iex/base/6_final.odb) at commit 468af24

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
     - 0.267
     - 144
     - 1,408 (all 144)
     - 96
     - 6
     - 3
     - pass
   * - 1
     - 1.667
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 2
     - 3.366
     - 144
     - 1,408 (all 144)
     - 96
     - 6
     - 3
     - pass
   * - 3
     - 4.795
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 4
     - 6.523
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 5
     - 7.919
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 6
     - 9.427
     - 144
     - 1,408 (all 144)
     - 96
     - 6
     - 3
     - pass
   * - 7
     - 11.043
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
     - 1.705
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 2
     - 3.211
     - 144
     - 1,408 (all 144)
     - 96
     - 2
     - 1
     - pass
   * - 3
     - 5.056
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
     - 7.882
     - 144
     - 1,408 (all 144)
     - 96
     - 2
     - 1
     - pass
   * - 6
     - 9.463
     - 144
     - 1,408 (all 144)
     - 96
     - 2
     - 1
     - pass
   * - 7
     - 11.003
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
     - 14
     - 0, fall
     - 0.3740
     - 0.2830 to 0.4975
     - 74
     - no
     - yes
   * - slow
     - 0
     - 19
     - 2, rise
     - 0.2210
     - 0.1884 to 0.2695
     - 87
     - no
     - no
   * - slow
     - 0
     - 62
     - 0, fall
     - 0.3780
     - 0.2830 to 0.4975
     - 199
     - no
     - no
   * - slow
     - 0
     - 67
     - 2, rise
     - 0.2250
     - 0.1884 to 0.2695
     - 212
     - no
     - yes
   * - slow
     - 0
     - 110
     - 0, fall
     - 0.3820
     - 0.2830 to 0.4975
     - 324
     - no
     - yes
   * - slow
     - 0
     - 115 (placed)
     - 2, rise
     - 0.2290
     - 0.1884 to 0.2695
     - 337
     - no
     - no
   * - slow
     - 1
     - 44
     - 0, rise
     - 0.2490
     - 0.2157 to 0.2991
     - 152
     - no
     - yes
   * - slow
     - 1
     - 92
     - 0, rise
     - 0.2530
     - 0.2157 to 0.2991
     - 277
     - no
     - no
   * - slow
     - 1
     - 140 (placed)
     - 0, rise
     - 0.2570
     - 0.2157 to 0.2991
     - 402
     - no
     - yes
   * - slow
     - 2
     - 26
     - 0, fall
     - 0.3490
     - 0.2830 to 0.4975
     - 105
     - no
     - no
   * - slow
     - 2
     - 31
     - 3, fall
     - 0.3460
     - 0.2481 to 0.4598
     - 118
     - no
     - yes
   * - slow
     - 2
     - 74
     - 0, fall
     - 0.3530
     - 0.2830 to 0.4975
     - 230
     - no
     - yes
   * - slow
     - 2
     - 79
     - 3, fall
     - 0.3500
     - 0.2481 to 0.4598
     - 243
     - no
     - no
   * - slow
     - 2
     - 122
     - 0, fall
     - 0.3570
     - 0.2830 to 0.4975
     - 355
     - no
     - no
   * - slow
     - 2
     - 127 (placed)
     - 3, fall
     - 0.3540
     - 0.2481 to 0.4598
     - 368
     - no
     - yes
   * - slow
     - 3
     - 8
     - 0, rise
     - 0.2490
     - 0.2157 to 0.2991
     - 58
     - no
     - yes
   * - slow
     - 3
     - 56
     - 0, rise
     - 0.2530
     - 0.2157 to 0.2991
     - 183
     - no
     - no
   * - slow
     - 3
     - 104 (placed)
     - 0, rise
     - 0.2570
     - 0.2157 to 0.2991
     - 308
     - no
     - yes
   * - slow
     - 4
     - 38
     - 0, fall
     - 0.3820
     - 0.2830 to 0.4975
     - 136
     - no
     - yes
   * - slow
     - 4
     - 86
     - 0, fall
     - 0.3860
     - 0.2830 to 0.4975
     - 261
     - no
     - no
   * - slow
     - 4
     - 134 (placed)
     - 0, fall
     - 0.3900
     - 0.2830 to 0.4975
     - 386
     - no
     - yes
   * - slow
     - 5
     - 20
     - 0, rise
     - 0.2490
     - 0.2157 to 0.2991
     - 89
     - no
     - yes
   * - slow
     - 5
     - 68
     - 0, rise
     - 0.2530
     - 0.2157 to 0.2991
     - 214
     - no
     - no
   * - slow
     - 5
     - 116 (placed)
     - 0, rise
     - 0.2570
     - 0.2157 to 0.2991
     - 339
     - no
     - yes
   * - slow
     - 6
     - 7
     - 3, rise
     - 0.2100
     - 0.1780 to 0.2582
     - 55
     - no
     - yes
   * - slow
     - 6
     - 45
     - 1, fall
     - 0.4580
     - 0.2680 to 0.4813
     - 154
     - no
     - no
   * - slow
     - 6
     - 55
     - 3, rise
     - 0.2140
     - 0.1780 to 0.2582
     - 180
     - no
     - no
   * - slow
     - 6
     - 93
     - 1, fall
     - 0.4620
     - 0.2680 to 0.4813
     - 279
     - no
     - yes
   * - slow
     - 6
     - 103 (placed)
     - 3, rise
     - 0.2180
     - 0.1780 to 0.2582
     - 305
     - no
     - yes
   * - slow
     - 6
     - 141
     - 1, fall
     - 0.4660
     - 0.2680 to 0.4813
     - 404
     - no
     - no
   * - slow
     - 7
     - 32
     - 0, rise
     - 0.2490
     - 0.2157 to 0.2991
     - 120
     - no
     - no
   * - slow
     - 7
     - 80
     - 0, rise
     - 0.2530
     - 0.2157 to 0.2991
     - 245
     - no
     - yes
   * - slow
     - 7
     - 128 (placed)
     - 0, rise
     - 0.2570
     - 0.2157 to 0.2991
     - 370
     - no
     - no
   * - fast
     - 0
     - 29
     - 1, fall
     - 0.1080
     - 0.0982 to 0.1332
     - 113
     - no
     - no
   * - fast
     - 0
     - 77
     - 1, fall
     - 0.1120
     - 0.0982 to 0.1332
     - 238
     - no
     - yes
   * - fast
     - 0
     - 125 (placed)
     - 1, fall
     - 0.1160
     - 0.0982 to 0.1332
     - 363
     - no
     - no
   * - fast
     - 1
     - 11
     - 2, fall
     - 0.1000
     - 0.0909 to 0.1257
     - 66
     - no
     - yes
   * - fast
     - 1
     - 59
     - 2, fall
     - 0.1040
     - 0.0909 to 0.1257
     - 191
     - no
     - no
   * - fast
     - 1
     - 107 (placed)
     - 2, fall
     - 0.1080
     - 0.0909 to 0.1257
     - 316
     - no
     - yes
   * - fast
     - 2
     - 89
     - 1, rise
     - 0.0490
     - 0.0456 to 0.0605
     - 269
     - no
     - no
   * - fast
     - 2
     - 137 (placed)
     - 1, rise
     - 0.0530
     - 0.0456 to 0.0605
     - 394
     - no
     - yes
   * - fast
     - 3
     - 76
     - 0, rise
     - 0.0520
     - 0.0481 to 0.0634
     - 235
     - no
     - no
   * - fast
     - 3
     - 124 (placed)
     - 0, rise
     - 0.0560
     - 0.0481 to 0.0634
     - 360
     - no
     - yes
   * - fast
     - 4
     - 5
     - 1, fall
     - 0.1080
     - 0.0982 to 0.1332
     - 50
     - no
     - no
   * - fast
     - 4
     - 53
     - 1, fall
     - 0.1120
     - 0.0982 to 0.1332
     - 175
     - no
     - yes
   * - fast
     - 4
     - 101 (placed)
     - 1, fall
     - 0.1160
     - 0.0982 to 0.1332
     - 300
     - no
     - no
   * - fast
     - 5
     - 83
     - 2, rise
     - 0.0470
     - 0.0434 to 0.0579
     - 253
     - no
     - yes
   * - fast
     - 5
     - 131 (placed)
     - 2, rise
     - 0.0510
     - 0.0434 to 0.0579
     - 378
     - no
     - no
   * - fast
     - 6
     - 65
     - 1, rise
     - 0.0490
     - 0.0456 to 0.0605
     - 206
     - no
     - no
   * - fast
     - 6
     - 113 (placed)
     - 1, rise
     - 0.0530
     - 0.0456 to 0.0605
     - 331
     - no
     - yes
   * - fast
     - 7
     - 47
     - 3, fall
     - 0.1010
     - 0.0912 to 0.1261
     - 159
     - no
     - yes
   * - fast
     - 7
     - 95
     - 3, fall
     - 0.1050
     - 0.0912 to 0.1261
     - 284
     - no
     - no
   * - fast
     - 7
     - 143 (placed)
     - 3, fall
     - 0.1090
     - 0.0912 to 0.1261
     - 409
     - no
     - yes

Not checked
-----------

Icarus Verilog runs no timing check. It leaves out the 479 checks in the kit's cell models and the 4,943 TIMINGCHECK
entries of the SDF, so a setup, hold or pulse width violation neither is reported nor makes a flop unknown. A flop
whose D changes inside its window takes the new value at the clock edge, so the simulation shows one outcome of a
marginal capture and never a metastable one. The kit's synchronizer flop has a negative hold time, so a change between
the end of its window and the clock edge is taken at that edge in simulation and at the next edge in silicon.

The SRAM models of the testbench have no specify block, so the SDF delays of the 8 macros are left out and the macros
answer without delay. Their timing rests on sign-off's static analysis with the typical-only views.

Words that equal several model words within 64 rx_clk periods take the nearest match, so their latency holds by
construction. Only the words counted under single match show their latency directly. The typical corner, clock jitter,
the register port (idle) and other input cases are not simulated.
