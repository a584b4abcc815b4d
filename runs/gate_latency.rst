.. written by tests/run_tables.py gate-latency from build/flow/results/sky130hd/iex/base/6_final.v (build/flow/results/sky130hd/iex/base/6_final.odb) at commit 6ef374e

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
     - 0.031
     - 144
     - 1,408 (all 144)
     - 96
     - 6
     - 3
     - pass
   * - 1
     - 1.728
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 2
     - 3.206
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 3
     - 5.105
     - 144
     - 1,408 (all 144)
     - 96
     - 9
     - 4
     - pass
   * - 4
     - 6.466
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 5
     - 7.976
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 6
     - 9.669
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 7
     - 11.363
     - 144
     - 1,408 (all 144)
     - 96
     - 6
     - 3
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
     - 0.103
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 1
     - 1.609
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 2
     - 3.131
     - 144
     - 1,408 (all 144)
     - 96
     - 2
     - 1
     - pass
   * - 3
     - 4.930
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 4
     - 6.355
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 5
     - 8.054
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 6
     - 9.383
     - 144
     - 1,408 (all 144)
     - 96
     - 2
     - 1
     - pass
   * - 7
     - 10.939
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
     - 0.4780
     - 0.2515 to 0.4935
     - 74
     - no
     - yes
   * - slow
     - 0
     - 19
     - 2, rise
     - 0.2300
     - 0.1975 to 0.2792
     - 87
     - no
     - no
   * - slow
     - 0
     - 62
     - 0, fall
     - 0.4820
     - 0.2515 to 0.4935
     - 199
     - no
     - no
   * - slow
     - 0
     - 67
     - 2, rise
     - 0.2340
     - 0.1975 to 0.2792
     - 212
     - no
     - yes
   * - slow
     - 0
     - 110
     - 0, fall
     - 0.4860
     - 0.2515 to 0.4935
     - 324
     - no
     - yes
   * - slow
     - 0
     - 115 (placed)
     - 2, rise
     - 0.2380
     - 0.1975 to 0.2792
     - 337
     - no
     - no
   * - slow
     - 1
     - 1
     - 1, rise
     - 0.2210
     - 0.1881 to 0.2690
     - 40
     - no
     - yes
   * - slow
     - 1
     - 49
     - 1, rise
     - 0.2250
     - 0.1881 to 0.2690
     - 165
     - no
     - no
   * - slow
     - 1
     - 97 (placed)
     - 1, rise
     - 0.2290
     - 0.1881 to 0.2690
     - 290
     - no
     - yes
   * - slow
     - 2
     - 31
     - 3, fall
     - 0.3470
     - 0.2491 to 0.4600
     - 118
     - no
     - yes
   * - slow
     - 2
     - 79
     - 3, fall
     - 0.3510
     - 0.2491 to 0.4600
     - 243
     - no
     - no
   * - slow
     - 2
     - 127 (placed)
     - 3, fall
     - 0.3550
     - 0.2491 to 0.4600
     - 368
     - no
     - yes
   * - slow
     - 3
     - 13
     - 1, fall
     - 0.3480
     - 0.2599 to 0.4716
     - 71
     - no
     - no
   * - slow
     - 3
     - 18
     - 0, fall
     - 0.3440
     - 0.2515 to 0.4935
     - 84
     - no
     - yes
   * - slow
     - 3
     - 23
     - 3, rise
     - 0.2140
     - 0.1814 to 0.2618
     - 97
     - no
     - no
   * - slow
     - 3
     - 61
     - 1, fall
     - 0.3520
     - 0.2599 to 0.4716
     - 196
     - no
     - yes
   * - slow
     - 3
     - 66
     - 0, fall
     - 0.3480
     - 0.2515 to 0.4935
     - 209
     - no
     - no
   * - slow
     - 3
     - 71
     - 3, rise
     - 0.2180
     - 0.1814 to 0.2618
     - 222
     - no
     - yes
   * - slow
     - 3
     - 109
     - 1, fall
     - 0.3560
     - 0.2599 to 0.4716
     - 321
     - no
     - no
   * - slow
     - 3
     - 114
     - 0, fall
     - 0.3520
     - 0.2515 to 0.4935
     - 334
     - no
     - yes
   * - slow
     - 3
     - 119 (placed)
     - 3, rise
     - 0.2220
     - 0.1814 to 0.2618
     - 347
     - no
     - no
   * - slow
     - 4
     - 43
     - 2, fall
     - 0.3590
     - 0.2615 to 0.4733
     - 149
     - no
     - no
   * - slow
     - 4
     - 91
     - 2, fall
     - 0.3630
     - 0.2615 to 0.4733
     - 274
     - no
     - yes
   * - slow
     - 4
     - 139 (placed)
     - 2, fall
     - 0.3670
     - 0.2615 to 0.4733
     - 399
     - no
     - no
   * - slow
     - 5
     - 25
     - 1, rise
     - 0.2210
     - 0.1881 to 0.2690
     - 102
     - no
     - no
   * - slow
     - 5
     - 73
     - 1, rise
     - 0.2250
     - 0.1881 to 0.2690
     - 227
     - no
     - yes
   * - slow
     - 5
     - 121 (placed)
     - 1, rise
     - 0.2290
     - 0.1881 to 0.2690
     - 352
     - no
     - no
   * - slow
     - 6
     - 12
     - 0, rise
     - 0.2530
     - 0.2105 to 0.3115
     - 68
     - no
     - no
   * - slow
     - 6
     - 60
     - 0, rise
     - 0.2570
     - 0.2105 to 0.3115
     - 193
     - no
     - yes
   * - slow
     - 6
     - 108 (placed)
     - 0, rise
     - 0.2610
     - 0.2105 to 0.3115
     - 318
     - no
     - no
   * - slow
     - 7
     - 37
     - 1, fall
     - 0.3580
     - 0.2599 to 0.4716
     - 133
     - no
     - yes
   * - slow
     - 7
     - 42
     - 0, fall
     - 0.3540
     - 0.2515 to 0.4935
     - 146
     - no
     - no
   * - slow
     - 7
     - 85
     - 1, fall
     - 0.3620
     - 0.2599 to 0.4716
     - 258
     - no
     - no
   * - slow
     - 7
     - 90
     - 0, fall
     - 0.3580
     - 0.2515 to 0.4935
     - 271
     - no
     - yes
   * - slow
     - 7
     - 133 (placed)
     - 1, fall
     - 0.3660
     - 0.2599 to 0.4716
     - 383
     - no
     - yes
   * - slow
     - 7
     - 138
     - 0, fall
     - 0.3620
     - 0.2515 to 0.4935
     - 396
     - no
     - no
   * - fast
     - 0
     - 29
     - 1, fall
     - 0.1070
     - 0.0975 to 0.1325
     - 113
     - no
     - no
   * - fast
     - 0
     - 77
     - 1, fall
     - 0.1110
     - 0.0975 to 0.1325
     - 238
     - no
     - yes
   * - fast
     - 0
     - 125 (placed)
     - 1, fall
     - 0.1150
     - 0.0975 to 0.1325
     - 363
     - no
     - no
   * - fast
     - 1
     - 11
     - 2, fall
     - 0.1070
     - 0.0975 to 0.1325
     - 66
     - no
     - yes
   * - fast
     - 1
     - 59
     - 2, fall
     - 0.1110
     - 0.0975 to 0.1325
     - 191
     - no
     - no
   * - fast
     - 1
     - 107 (placed)
     - 2, fall
     - 0.1150
     - 0.0975 to 0.1325
     - 316
     - no
     - yes
   * - fast
     - 2
     - 89
     - 1, rise
     - 0.0460
     - 0.0429 to 0.0572
     - 269
     - no
     - no
   * - fast
     - 2
     - 137 (placed)
     - 1, rise
     - 0.0500
     - 0.0429 to 0.0572
     - 394
     - no
     - yes
   * - fast
     - 3
     - 28
     - 0, rise
     - 0.0500
     - 0.0481 to 0.0677
     - 110
     - no
     - yes
   * - fast
     - 3
     - 76
     - 0, rise
     - 0.0540
     - 0.0481 to 0.0677
     - 235
     - no
     - no
   * - fast
     - 3
     - 124 (placed)
     - 0, rise
     - 0.0580
     - 0.0481 to 0.0677
     - 360
     - no
     - yes
   * - fast
     - 4
     - 5
     - 1, fall
     - 0.1070
     - 0.0975 to 0.1325
     - 50
     - no
     - no
   * - fast
     - 4
     - 53
     - 1, fall
     - 0.1110
     - 0.0975 to 0.1325
     - 175
     - no
     - yes
   * - fast
     - 4
     - 101 (placed)
     - 1, fall
     - 0.1150
     - 0.0975 to 0.1325
     - 300
     - no
     - no
   * - fast
     - 5
     - 40
     - 0, rise
     - 0.0500
     - 0.0481 to 0.0677
     - 141
     - no
     - yes
   * - fast
     - 5
     - 88
     - 0, rise
     - 0.0540
     - 0.0481 to 0.0677
     - 266
     - no
     - no
   * - fast
     - 5
     - 136 (placed)
     - 0, rise
     - 0.0580
     - 0.0481 to 0.0677
     - 391
     - no
     - yes
   * - fast
     - 6
     - 65
     - 1, rise
     - 0.0460
     - 0.0429 to 0.0572
     - 206
     - no
     - no
   * - fast
     - 6
     - 113 (placed)
     - 1, rise
     - 0.0500
     - 0.0429 to 0.0572
     - 331
     - no
     - yes
   * - fast
     - 7
     - 47
     - 3, fall
     - 0.1020
     - 0.0929 to 0.1278
     - 159
     - no
     - yes
   * - fast
     - 7
     - 95
     - 3, fall
     - 0.1060
     - 0.0929 to 0.1278
     - 284
     - no
     - no
   * - fast
     - 7
     - 143 (placed)
     - 3, fall
     - 0.1100
     - 0.0929 to 0.1278
     - 409
     - no
     - yes

Not checked
-----------

Icarus Verilog runs no timing check. It leaves out the 479 checks in the kit's cell models and the 4,941 TIMINGCHECK
entries of the SDF, so a setup, hold or pulse width violation neither is reported nor makes a flop unknown. A flop
whose D changes inside its window takes the new value at the clock edge, so the simulation shows one outcome of a
marginal capture and never a metastable one. The kit's synchronizer flop has a negative hold time, so a change between
the end of its window and the clock edge is taken at that edge in simulation and at the next edge in silicon.

The SRAM models of the testbench have no specify block, so the SDF delays of the 8 macros are left out and the macros
answer without delay. Their timing rests on sign-off's static analysis with the typical-only views.

Words that equal several model words within 64 rx_clk periods take the nearest match, so their latency holds by
construction. Only the words counted under single match show their latency directly. The typical corner, clock jitter,
the register port (idle) and other input cases are not simulated.
