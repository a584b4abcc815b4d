.. written by tests/run_tables.py gate-latency from build/flow/results/sky130hd/iex/base/6_final.v (build/flow/results/sky130hd/iex/base/6_final.odb) at commit 2fc4aeb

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
     - 0.055
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 1
     - 1.734
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 2
     - 3.143
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 3
     - 4.862
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 4
     - 6.470
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 5
     - 7.986
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 6
     - 9.391
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 7
     - 11.110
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
     - 0.172
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 1
     - 1.628
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 2
     - pass
   * - 2
     - 3.235
     - 144
     - 1,408 (all 144)
     - 96
     - 2
     - 1
     - pass
   * - 3
     - 4.724
     - 144
     - 1,408 (all 144)
     - 96
     - 2
     - 1
     - pass
   * - 4
     - 6.423
     - 144
     - 1,408 (all 144)
     - 96
     - 3
     - 1
     - pass
   * - 5
     - 7.815
     - 144
     - 1,408 (all 144)
     - 96
     - 2
     - 1
     - pass
   * - 6
     - 9.487
     - 144
     - 1,408 (all 144)
     - 96
     - 2
     - 1
     - pass
   * - 7
     - 11.039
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
     - 0.2600
     - 0.2259 to 0.3104
     - 87
     - no
     - no
   * - slow
     - 0
     - 67
     - 2, rise
     - 0.2640
     - 0.2259 to 0.3104
     - 212
     - no
     - yes
   * - slow
     - 0
     - 115 (placed)
     - 2, rise
     - 0.2680
     - 0.2259 to 0.3104
     - 337
     - no
     - no
   * - slow
     - 1
     - 44
     - 0, rise
     - 0.2290
     - 0.1965 to 0.2784
     - 152
     - no
     - yes
   * - slow
     - 1
     - 92
     - 0, rise
     - 0.2330
     - 0.1965 to 0.2784
     - 277
     - no
     - no
   * - slow
     - 1
     - 140 (placed)
     - 0, rise
     - 0.2370
     - 0.1965 to 0.2784
     - 402
     - no
     - yes
   * - slow
     - 2
     - 21
     - 1, fall
     - 0.3920
     - 0.2922 to 0.5078
     - 92
     - no
     - yes
   * - slow
     - 2
     - 69
     - 1, fall
     - 0.3960
     - 0.2922 to 0.5078
     - 217
     - no
     - no
   * - slow
     - 2
     - 117 (placed)
     - 1, fall
     - 0.4000
     - 0.2922 to 0.5078
     - 342
     - no
     - yes
   * - slow
     - 3
     - 8
     - 0, rise
     - 0.2290
     - 0.1965 to 0.2784
     - 58
     - no
     - no
   * - slow
     - 3
     - 56
     - 0, rise
     - 0.2330
     - 0.1965 to 0.2784
     - 183
     - no
     - yes
   * - slow
     - 3
     - 104 (placed)
     - 0, rise
     - 0.2370
     - 0.1965 to 0.2784
     - 308
     - no
     - no
   * - slow
     - 4
     - 43
     - 2, fall
     - 0.3960
     - 0.2959 to 0.5121
     - 149
     - no
     - yes
   * - slow
     - 4
     - 91
     - 2, fall
     - 0.4000
     - 0.2959 to 0.5121
     - 274
     - no
     - no
   * - slow
     - 4
     - 139 (placed)
     - 2, fall
     - 0.4040
     - 0.2959 to 0.5121
     - 399
     - no
     - yes
   * - slow
     - 5
     - 20
     - 0, rise
     - 0.2290
     - 0.1965 to 0.2784
     - 89
     - no
     - yes
   * - slow
     - 5
     - 68
     - 0, rise
     - 0.2330
     - 0.1965 to 0.2784
     - 214
     - no
     - no
   * - slow
     - 5
     - 116 (placed)
     - 0, rise
     - 0.2370
     - 0.1965 to 0.2784
     - 339
     - no
     - yes
   * - slow
     - 6
     - 45
     - 1, fall
     - 0.3920
     - 0.2922 to 0.5078
     - 154
     - no
     - no
   * - slow
     - 6
     - 93
     - 1, fall
     - 0.3960
     - 0.2922 to 0.5078
     - 279
     - no
     - yes
   * - slow
     - 6
     - 141 (placed)
     - 1, fall
     - 0.4000
     - 0.2922 to 0.5078
     - 404
     - no
     - no
   * - slow
     - 7
     - 32
     - 0, rise
     - 0.2290
     - 0.1965 to 0.2784
     - 120
     - no
     - no
   * - slow
     - 7
     - 80
     - 0, rise
     - 0.2330
     - 0.1965 to 0.2784
     - 245
     - no
     - yes
   * - slow
     - 7
     - 128 (placed)
     - 0, rise
     - 0.2370
     - 0.1965 to 0.2784
     - 370
     - no
     - no
   * - fast
     - 0
     - 29
     - 1, fall
     - 0.1150
     - 0.1049 to 0.1401
     - 113
     - no
     - no
   * - fast
     - 0
     - 77
     - 1, fall
     - 0.1190
     - 0.1049 to 0.1401
     - 238
     - no
     - yes
   * - fast
     - 0
     - 125 (placed)
     - 1, fall
     - 0.1230
     - 0.1049 to 0.1401
     - 363
     - no
     - no
   * - fast
     - 1
     - 11
     - 2, fall
     - 0.1150
     - 0.1058 to 0.1410
     - 66
     - no
     - yes
   * - fast
     - 1
     - 59
     - 2, fall
     - 0.1190
     - 0.1058 to 0.1410
     - 191
     - no
     - no
   * - fast
     - 1
     - 107 (placed)
     - 2, fall
     - 0.1230
     - 0.1058 to 0.1410
     - 316
     - no
     - yes
   * - fast
     - 2
     - 89
     - 1, rise
     - 0.0530
     - 0.0493 to 0.0648
     - 269
     - no
     - no
   * - fast
     - 2
     - 137 (placed)
     - 1, rise
     - 0.0570
     - 0.0493 to 0.0648
     - 394
     - no
     - yes
   * - fast
     - 3
     - 71
     - 3, rise
     - 0.0490
     - 0.0452 to 0.0601
     - 222
     - no
     - no
   * - fast
     - 3
     - 119 (placed)
     - 3, rise
     - 0.0530
     - 0.0452 to 0.0601
     - 347
     - no
     - yes
   * - fast
     - 4
     - 5
     - 1, fall
     - 0.1140
     - 0.1049 to 0.1401
     - 50
     - no
     - no
   * - fast
     - 4
     - 53
     - 1, fall
     - 0.1180
     - 0.1049 to 0.1401
     - 175
     - no
     - yes
   * - fast
     - 4
     - 101 (placed)
     - 1, fall
     - 0.1220
     - 0.1049 to 0.1401
     - 300
     - no
     - no
   * - fast
     - 5
     - 83
     - 2, rise
     - 0.0530
     - 0.0494 to 0.0650
     - 253
     - no
     - yes
   * - fast
     - 5
     - 131 (placed)
     - 2, rise
     - 0.0570
     - 0.0494 to 0.0650
     - 378
     - no
     - no
   * - fast
     - 6
     - 65
     - 1, rise
     - 0.0530
     - 0.0493 to 0.0648
     - 206
     - no
     - no
   * - fast
     - 6
     - 113 (placed)
     - 1, rise
     - 0.0570
     - 0.0493 to 0.0648
     - 331
     - no
     - yes
   * - fast
     - 7
     - 47
     - 3, fall
     - 0.1040
     - 0.0944 to 0.1293
     - 159
     - no
     - yes
   * - fast
     - 7
     - 95
     - 3, fall
     - 0.1080
     - 0.0944 to 0.1293
     - 284
     - no
     - no
   * - fast
     - 7
     - 143 (placed)
     - 3, fall
     - 0.1120
     - 0.0944 to 0.1293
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
