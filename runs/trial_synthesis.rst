Trial synthesis and the channel count
=====================================

The first synthesis of the full RTL was run at 32 channels, the planned value, and again at 16 channels.
Both used the flow's settings as committed (yosys with read_slang, SYNTH_HIERARCHICAL = 1, ABC_AREA = 1,
an empty ADDER_MAP_FILE and SYNTH_ARGS = -noabc). Cell counts are the totals of yosys's stat, including the
buffers and ties that synthesis inserts and excluding the eight macros.

.. list-table:: Cells by unit after synthesis
   :header-rows: 1

   * - Unit (instance)
     - 32 channels
     - 16 channels
   * - Detector (u_detector, with its sine ROM)
     - 11,716 + 672
     - 11,755 + 672
   * - Excision (u_excision)
     - 7,384
     - 6,200
   * - FFT (u_fft, with its multipliers and twiddle ROMs)
     - 8,205 + 3 x 3,875 + ROMs
     - 5,548 + 2 x 3,803 + ROMs
   * - Polyphase filter (u_polyphase, multiplier and coefficient ROMs)
     - 2,350 + 6,015 + 1,787
     - 2,350 + 5,949 + 1,036
   * - Timing loop (u_timing)
     - 3,041
     - 2,982
   * - Register port (u_regs)
     - 1,200
     - 1,204
   * - Receiver (u_rx, u_fifo)
     - 648 + 988
     - 1,018 + 992
   * - Transmitter (u_tx, with its DDR stages)
     - 331 + 18 stages
     - 331 + 18 stages
   * - Whole block
     - 56,750
     - 48,193

The plan expected about 38,000 placed cells at 32 channels. The mapping that the timing needs (full adders
and carry-lookahead adders kept out of ABC, which maps for delay) costs more cells than that estimate assumed,
and the multipliers dominate. Placement and repair add a few percent. The specification lets the channel count
move between 16 and 64 after trial synthesis, to the value whose placed count comes nearest 38,000, so the block
is built with ``CHANNELS = 16``. At 64 channels the count would only grow, since the FFT gains a stage and the
excision unit's fill registers double.

The receiver grows at 16 channels because the frame-validity table has one bit per frame of the 1,536-slot ring,
96 frames instead of 48.

The specification's cell ceiling (1.5 times 76,000 for the synthesized netlist) is far from both counts.

After placement and repair (run "Placement of the trial netlist"), the block at 16 channels holds 53,906 cells,
not counting 39,356 tap cells and the eight macros. That is the figure that the channel count is judged by.
