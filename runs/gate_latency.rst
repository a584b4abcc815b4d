.. written by tests/run_tables.py gate-latency from build/flow/results/sky130hd/iex/base/6_final.v (build/flow/results/sky130hd/iex/base/6_final.odb) at commit a64f1d2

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
     - 0.032
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 1
     - 1.602
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 2
     - 3.371
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 3
     - 4.890
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 4
     - 6.445
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 5
     - 7.836
     - 144
     - 1,408 (all 144)
     - 96
     - 6
     - 2
     - pass
   * - 6
     - 9.623
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 7
     - 11.138
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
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
     - 0.047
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
     - 3.417
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 3
     - 4.775
     - 144
     - 1,408 (all 144)
     - 96
     - 2
     - 1
     - pass
   * - 4
     - 6.299
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 5
     - 8.040
     - 144
     - 1,408 (all 144)
     - 96
     - 2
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
     - 11.096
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
     - 0.2500
     - 0.2161 to 0.2996
     - 87
     - no
     - no
   * - slow
     - 0
     - 67
     - 2, rise
     - 0.2540
     - 0.2161 to 0.2996
     - 212
     - no
     - yes
   * - slow
     - 0
     - 115 (placed)
     - 2, rise
     - 0.2580
     - 0.2161 to 0.2996
     - 337
     - no
     - no
   * - slow
     - 1
     - 1
     - 1, rise
     - 0.2520
     - 0.2178 to 0.3014
     - 40
     - no
     - yes
   * - slow
     - 1
     - 49
     - 1, rise
     - 0.2560
     - 0.2178 to 0.3014
     - 165
     - no
     - no
   * - slow
     - 1
     - 97 (placed)
     - 1, rise
     - 0.2600
     - 0.2178 to 0.3014
     - 290
     - no
     - yes
   * - slow
     - 2
     - 36
     - 0, rise
     - 0.2380
     - 0.2044 to 0.2869
     - 131
     - no
     - no
   * - slow
     - 2
     - 84
     - 0, rise
     - 0.2420
     - 0.2044 to 0.2869
     - 256
     - no
     - yes
   * - slow
     - 2
     - 132 (placed)
     - 0, rise
     - 0.2460
     - 0.2044 to 0.2869
     - 381
     - no
     - no
   * - slow
     - 3
     - 13
     - 1, fall
     - 0.3840
     - 0.2849 to 0.4995
     - 71
     - no
     - no
   * - slow
     - 3
     - 61
     - 1, fall
     - 0.3880
     - 0.2849 to 0.4995
     - 196
     - no
     - yes
   * - slow
     - 3
     - 109 (placed)
     - 1, fall
     - 0.3920
     - 0.2849 to 0.4995
     - 321
     - no
     - no
   * - slow
     - 4
     - 43
     - 2, fall
     - 0.3820
     - 0.2830 to 0.4974
     - 149
     - no
     - no
   * - slow
     - 4
     - 91
     - 2, fall
     - 0.3860
     - 0.2830 to 0.4974
     - 274
     - no
     - yes
   * - slow
     - 4
     - 139 (placed)
     - 2, fall
     - 0.3900
     - 0.2830 to 0.4974
     - 399
     - no
     - no
   * - slow
     - 5
     - 15
     - 3, fall
     - 0.3470
     - 0.2490 to 0.4602
     - 76
     - no
     - no
   * - slow
     - 5
     - 25
     - 1, rise
     - 0.2380
     - 0.2178 to 0.3014
     - 102
     - no
     - no
   * - slow
     - 5
     - 63
     - 3, fall
     - 0.3510
     - 0.2490 to 0.4602
     - 201
     - no
     - yes
   * - slow
     - 5
     - 73
     - 1, rise
     - 0.2420
     - 0.2178 to 0.3014
     - 227
     - no
     - yes
   * - slow
     - 5
     - 111 (placed)
     - 3, fall
     - 0.3550
     - 0.2490 to 0.4602
     - 326
     - no
     - no
   * - slow
     - 5
     - 121
     - 1, rise
     - 0.2460
     - 0.2178 to 0.3014
     - 352
     - no
     - no
   * - slow
     - 6
     - 12
     - 0, rise
     - 0.2380
     - 0.2044 to 0.2869
     - 68
     - no
     - no
   * - slow
     - 6
     - 60
     - 0, rise
     - 0.2420
     - 0.2044 to 0.2869
     - 193
     - no
     - yes
   * - slow
     - 6
     - 108 (placed)
     - 0, rise
     - 0.2460
     - 0.2044 to 0.2869
     - 318
     - no
     - no
   * - slow
     - 7
     - 37
     - 1, fall
     - 0.3840
     - 0.2849 to 0.4995
     - 133
     - no
     - yes
   * - slow
     - 7
     - 85
     - 1, fall
     - 0.3880
     - 0.2849 to 0.4995
     - 258
     - no
     - no
   * - slow
     - 7
     - 133 (placed)
     - 1, fall
     - 0.3920
     - 0.2849 to 0.4995
     - 383
     - no
     - yes
   * - fast
     - 0
     - 29
     - 1, fall
     - 0.1130
     - 0.1032 to 0.1383
     - 113
     - no
     - no
   * - fast
     - 0
     - 77
     - 1, fall
     - 0.1170
     - 0.1032 to 0.1383
     - 238
     - no
     - yes
   * - fast
     - 0
     - 125 (placed)
     - 1, fall
     - 0.1210
     - 0.1032 to 0.1383
     - 363
     - no
     - no
   * - fast
     - 1
     - 11
     - 2, fall
     - 0.1130
     - 0.1030 to 0.1381
     - 66
     - no
     - yes
   * - fast
     - 1
     - 59
     - 2, fall
     - 0.1170
     - 0.1030 to 0.1381
     - 191
     - no
     - no
   * - fast
     - 1
     - 107 (placed)
     - 2, fall
     - 0.1210
     - 0.1030 to 0.1381
     - 316
     - no
     - yes
   * - fast
     - 2
     - 46
     - 0, fall
     - 0.1090
     - 0.0995 to 0.1346
     - 157
     - no
     - no
   * - fast
     - 2
     - 94
     - 0, fall
     - 0.1130
     - 0.0995 to 0.1346
     - 282
     - no
     - yes
   * - fast
     - 2
     - 142 (placed)
     - 0, fall
     - 0.1170
     - 0.0995 to 0.1346
     - 407
     - no
     - no
   * - fast
     - 3
     - 71
     - 3, rise
     - 0.0450
     - 0.0421 to 0.0562
     - 222
     - no
     - yes
   * - fast
     - 3
     - 119 (placed)
     - 3, rise
     - 0.0490
     - 0.0421 to 0.0562
     - 347
     - no
     - no
   * - fast
     - 4
     - 5
     - 1, fall
     - 0.1130
     - 0.1032 to 0.1383
     - 50
     - no
     - no
   * - fast
     - 4
     - 53
     - 1, fall
     - 0.1170
     - 0.1032 to 0.1383
     - 175
     - no
     - yes
   * - fast
     - 4
     - 101 (placed)
     - 1, fall
     - 0.1210
     - 0.1032 to 0.1383
     - 300
     - no
     - no
   * - fast
     - 5
     - 88
     - 0, rise
     - 0.0500
     - 0.0465 to 0.0614
     - 266
     - no
     - no
   * - fast
     - 5
     - 136 (placed)
     - 0, rise
     - 0.0540
     - 0.0465 to 0.0614
     - 391
     - no
     - yes
   * - fast
     - 6
     - 22
     - 0, fall
     - 0.1090
     - 0.0995 to 0.1346
     - 94
     - no
     - no
   * - fast
     - 6
     - 70
     - 0, fall
     - 0.1130
     - 0.0995 to 0.1346
     - 219
     - no
     - yes
   * - fast
     - 6
     - 118 (placed)
     - 0, fall
     - 0.1170
     - 0.0995 to 0.1346
     - 344
     - no
     - no
   * - fast
     - 7
     - 47
     - 3, fall
     - 0.1010
     - 0.0921 to 0.1269
     - 159
     - no
     - yes
   * - fast
     - 7
     - 95
     - 3, fall
     - 0.1050
     - 0.0921 to 0.1269
     - 284
     - no
     - no
   * - fast
     - 7
     - 143 (placed)
     - 3, fall
     - 0.1090
     - 0.0921 to 0.1269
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
