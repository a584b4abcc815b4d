Cochem-IEX specification
========================

Cochem-IEX removes 5G NR downlink interference from the dechirped IF of an FMCW radar altimeter. The AFE
delivers complex 12-bit samples at 30.72 MS/s over a DDR link on the west edge. The block splits them into
``CHANNELS`` channels, detects NR symbols by their cyclic prefix, predicts where the emission lies in time and
frequency, and replaces the affected channel samples with clean samples from the same channel. The channel
samples leave on a DDR link on the east edge exactly 1,408 rx_clk periods after the input sample with the same
index entered. A host configures the block over a register port on the north edge. Ports, registers, word
formats and the register protocol are specified in the Cochem-IEX interface.

The block is built in sky130hd as one flat level, ``iex``, with the top module ``iex_top``. It holds eight SRAM
macros and, after synthesis, 48,193 cells against the 38,000 planned, and its core clock runs at 80 MHz. The paths
that shape the layout, the rx_clk tree across the die and the hold buffer at the east edge, would be top-level
paths in any partitioning, so the block is not partitioned.

In this document C stands for ``CHANNELS`` (16, 32 or 64) and L for log2 C. A frame is C consecutive samples, and
a tile is one channel of one frame. The block is built with C = 16, the default of iex_top, so a channel is
30.72 MHz/16 = 1.92 MHz wide. The equations hold for every allowed C, and numbers that depend on C are given for
C = 16 unless stated otherwise.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 36 16

   * - Unit
     - Instances (module)
     - Clock
     - Function
     - Memories
   * - Receiver
     - u_rx (iex_rx), u_fifo (iex_sample_fifo)
     - rx_clk west, core_clk
     - DDR capture, sample index, 8-entry sample FIFO, frame validity, read slot
     - none
   * - Sequencer
     - u_seq (iex_core_seq)
     - core_clk
     - pair phase, FIFO pop, clock-gate enables
     - none
   * - Polyphase filter
     - u_polyphase (iex_polyphase)
     - gated core_clk
     - four taps per branch
     - u_branch
   * - FFT
     - u_fft (iex_fft)
     - gated core_clk
     - streaming C-point FFT
     - none
   * - Detector
     - u_detector (iex_cp_detector)
     - gated core_clk
     - lag-1,024 product, derotation, 72-sample moving sum, metric
     - u_lag_lo, u_lag_hi, u_movsum
   * - Timing loop
     - u_timing (iex_timing_loop)
     - gated core_clk
     - fold of the metric in 8-sample bins, peak and lock, symbol decisions
     - u_histogram
   * - Excision
     - u_excision (iex_excision)
     - gated core_clk
     - frame tables, track, excision engine, fill registers
     - u_hold0 to u_hold2, port 0
   * - Transmitter
     - u_tx (iex_tx)
     - rx_clk east
     - read pipeline, zeroing of invalid words, 17 DDR output stages and the forwarded tx_clk
     - u_hold0 to u_hold2, port 1
   * - Register file
     - u_regs (iex_regs)
     - reg_clk, core_clk
     - registers, configuration and status transfers
     - none

Clock gates, clock muxes, synchronizers, SRAMs and DDR output stages are used only through their wrappers
(iex_clock_gate, iex_clock_mux, iex_sync, iex_reset_sync, iex_sram_512x32, iex_sram_256x32 and iex_ddr_out).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Word
     - Format
   * - Input sample
     - I and Q, 12-bit two's complement. I is rx_data at the rising edge and Q at the falling edge that follows.
   * - FIFO word, 36 bits
     - {sweep[35], index[34:24], I[23:12], Q[11:0]}
   * - Branch history and lag line, 32 bits
     - {8'b0, I[23:12], Q[11:0]}
   * - Channel sample and hold word, 32 bits
     - {I[31:16], Q[15:0]}, 16-bit two's complement
   * - Moving-sum window, 32 bits
     - {p.re[31:16], p.im[15:0]}
   * - Histogram bin, 32 bits
     - unsigned


Core pacing
-----------

core_clk runs free. The sequencer keeps a phase bit that alternates between cycle A and cycle B. At the start of
each pair, in cycle A, it pops one word from the sample FIFO if the FIFO is not empty and the stream is running.
Such a pair is an active pair, and the popped word is held through both of its cycles. The pair is decided at
the edge that ends the cycle B before it, and the read pointer moves at the edge that ends its cycle A. Every
core unit has its own clock gate, which is enabled during the active pairs and while the stream reset is
asserted. A running unit therefore sees two rising edges per accepted sample and none otherwise. The macros
inside a unit run on the unit's gated clock, and port 0 of the hold buffer runs on the excision unit's gated
clock. Units count in accepted samples, so their latencies in samples do not depend on gaps in the stream.

Between units the outputs follow one rule. A unit's out_* signals change at the gated edge that ends cycle B and
hold through the next pair, so the receiving unit may take them at either edge of that pair. The timing loop's
dec_valid is the exception and is high for one gated cycle, cycle A of the pair after the decision.

The core accepts at most one sample per two core_clk cycles, which is 40 MS/s against an arrival rate of
30.72 MS/s. At the nominal periods about 23% of the pairs are idle (1 - 25.0/32.552). With rx_clk at 25.0 ns and
core_clk at 12.5 ns the core has exactly two cycles per sample and must lose no sample. A sample that finds the
FIFO full is lost and makes its frame invalid.


Numerics
--------

The equations below are bit-exact, and the reference model implements them. All values are two's complement.
``>>>`` is an arithmetic shift right, which rounds toward minus infinity, and ``sat16(v)`` clamps v to
[-32768, 32767]. No step rounds. n counts the samples accepted by the core since the last stream restart,
starting at 0. ``round()`` rounds half to even.

Polyphase filter
~~~~~~~~~~~~~~~~

::

    f = i >> L,   k = i & (C - 1)                  i = sample index, f = frame, k = branch
    x_t = sample of branch k in frame f - t,        t = 0 .. 3
    y.re = sat16((H[k]*x_0.I + H[C+k]*x_1.I + H[2C+k]*x_2.I + H[3C+k]*x_3.I) >>> 11)
    y.im = sat16((H[k]*x_0.Q + H[C+k]*x_1.Q + H[2C+k]*x_2.Q + H[3C+k]*x_3.Q) >>> 11)

H is a table of 4C signed 16-bit coefficients (Q1.15). It is a Hann-windowed sinc lowpass with its cutoff at
fs/(2C), scaled so that the sum over t of \|H[tC + k]\| is at most 32,768 (branches 7 and 8 at C = 16), which keeps
the sum inside the shift from overflowing. model/gen_coefficients.py computes the table for each of C = 16, 32 and 64 and
writes all three into the ROM module iex_pfb_coefficients, whose CHANNELS parameter selects one, as in
iex_fft_twiddles.

The branch history in u_branch holds the sample of branch k of frame f at address (f mod 4)·C + k. In the pair of
sample (f, k), port 0 reads frame f - 3 in cycle A and writes the new sample in cycle B, and port 1 reads frame
f - 1 in cycle A and frame f - 2 in cycle B. The filter gives one output y_k per accepted sample, in branch
order, with the sample's index. After a stream restart the first three frames are filtered with stale history.
Those frames are invalid, and the model may give any value for them.

FFT
~~~

The FFT is a C-point radix-2 decimation in frequency, streaming, with a shift by one bit in every stage.

::

    v = (y_0, ..., y_{C-1})                          one input frame
    for s = 0 .. L-1, h = C >> (s+1), every block of 2h starting at base, j = 0 .. h-1:
        a = v[base+j],  b = v[base+j+h]
        v[base+j]   = ((a.re + b.re) >>> 1, (a.im + b.im) >>> 1)
        d           = ((a.re - b.re) >>> 1, (a.im - b.im) >>> 1)
        v[base+j+h] = cmul(d, W(j << s))
    W(m) = (round(16384*cos(2*pi*m/C)), round(-16384*sin(2*pi*m/C)))
    cmul(d, w) = (sat16((d.re*w.re - d.im*w.im) >>> 14), sat16((d.re*w.im + d.im*w.re) >>> 14))
    X[c] = v[p],   c = bitreverse(p, L)

The butterfly sums have 17 bits before the shift and never overflow. The FFT gives one output per accepted
sample in any order. Each output carries its slot f·C + c, where f is the input frame, and its channel sample
word is {X[c].re, X[c].im}.

Detector
~~~~~~~~

::

    x = x(n) = (I, Q),   y = x(n - 1024) from the lag line
    pr = x.I*y.I + x.Q*y.Q,   pi = x.Q*y.I - x.I*y.Q           25 bits
    pr = pi = 0 for n < 1024
    q = (sat16(pr >>> 7), sat16(pi >>> 7))

    a = phi >> 6,   qd = a >> 8,   r = a & 255
    T[i] = round(16384*sin(2*pi*i/1024)),   i = 0 .. 256
    qd = 0:  cs =  T[256-r],  sn =  T[r]
    qd = 1:  cs = -T[r],      sn =  T[256-r]
    qd = 2:  cs = -T[256-r],  sn = -T[r]
    qd = 3:  cs =  T[r],      sn = -T[256-r]
    p = (sat16((q.re*cs + q.im*sn) >>> 14), sat16((q.im*cs - q.re*sn) >>> 14))

    S(n) = S(n-1) + p(n) - p(n-72),   S(-1) = 0,   p(n-72) = 0 for n < 72      24 bits each, wrapping
    m(n) = |S.re(n)| + |S.im(n)|                                              24 bits, unsigned

phi = (1,024 * TONE_STEP) mod 65536 at n = 1,024 and phi(n + 1) = (phi(n) + TONE_STEP) mod 65536 after it, so
phi = n * TONE_STEP while TONE_STEP is unchanged.

The lag line keeps x(n) in u_lag_lo when n mod 1024 < 512 and in u_lag_hi otherwise, at address n mod 512. Its
port 0 reads x(n - 1024) in cycle A and writes x(n) at the same address in cycle B. The moving-sum window keeps
p(n) in u_movsum at address n mod 72, read in cycle A and written in cycle B in the same way. The three-input
24-bit update of S closes in one core_clk cycle without a multicycle exception. The detector passes on m(n)
with the sample's index and sweep flag.

Timing loop
~~~~~~~~~~~

The loop processes m(n) in order of n. NR at 30 kHz has symbols of 1,096 samples and, once in every 14 symbols, a
long cyclic prefix of 88 samples, which makes a symbol of 1,112 samples.

::

    c = n mod 1096,   b = c >> 3                     bin 0 .. 136
    acc = sum of m over the 8 samples of bin b
    d = clamp(DECAY, 1, 4)
    H[b] = acc                                      in the first fold after a restart (n < 1096)
    H[b] = H[b] - (H[b] >> d) + acc                 afterwards, 32 bits unsigned

H is kept in u_histogram at address b, with one read-modify-write per bin when the eighth sample of the bin is
processed. The first fold writes every bin, so no bin from before the restart is accumulated.

Over each fold the loop keeps the largest new H[b]. A strictly greater value replaces it, and a tie keeps the
lower bin. After bin 136 is written, peak_bin is the bin of that maximum. The fold is stable when the circular
distance, modulo 137, between peak_bin and the previous fold's peak_bin is at most 2. The first fold after a
restart is never stable. This tolerance follows the peak through the 2-bin step that the long prefix causes.

::

    lock_run = stable ? min(lock_run + 1, 15) : 0
    locked   = lock_run >= max(LOCK_COUNT, 1)

locked is evaluated at each fold end and is cleared by a stream restart. With LOCK_COUNT = 4 the loop locks at
the earliest at the end of the fifth fold (n = 5,479).

When the loop was locked at the previous fold end and the eighth sample of bin peak_bin is processed, a symbol
decision is made at that sample's index i_d.

::

    active_raw = acc >= THRESHOLD                   acc zero-extended to 32 bits
    active     = previous decision's active         if a sweep flag was processed in the last 1120 samples,
                                                    i_d included (0 if no decision since the restart)
    active     = active_raw                         otherwise
    frames covered: frame((i_d - 1119) mod 1536) through frame(i_d), circularly

active_count is a 16-bit count, wrapping, of the decisions with active = 1. The span of 1,120 samples is the
longest symbol plus one bin. A decision must reach the excision unit's frame table at most 96 samples after the
last sample of its symbol.

For every processed sample the loop passes on its index, its sweep flag and
``enabled = EXCISE_ENABLE and locked and sweep_seen``. sweep_seen includes the sample's own flag, and locked is the
value before the sample's own fold end.

Excision
~~~~~~~~

The frame tables have 1,536/C entries each (96 at C = 16), indexed by frame modulo 1,536/C. They are written
from the timing loop's stream in order.

* At the first sample (channel 0) of frame F, active[F] is set to 0 and sweep_in[F] and enabled[F] take the
  sample's sweep flag and enabled value.
* Every later sample of F ORs its sweep flag into sweep_in[F].
* An active decision sets active[G] for every frame G in its range, one frame per cycle at most.

The range of 1,120 samples touches at most ceil(1,119/C) + 1 frames, which is 71 at C = 16 (36 at 32 and 19 at
64). A walker sets them one per gated cycle, earliest first, so a walk at C = 16 takes at most 71 cycles, or 36
accepted samples, against 1,096 samples between decisions. The frame that the engine reaches first is the
first one set. A decision that arrives during a walk restarts it at its own first frame, because the walk in
progress has already passed every frame that the restart skips.

In the pair in which the core accepts the sample with index i, the engine visits slot s, frame E and channel c.

::

    s = (i - 1280) mod 1536,   E = s >> L,   c = s & (C - 1)
    at c = 0:   P = sweep_in[E] ? TRACK_START : (P + TRACK_SLOPE) mod 65536     TRACK_SLOPE signed
    dist = ((c << (16 - L)) - P) mod 65536, taken as signed 16 bits, |-32768| = 32768
    on_track(c) = |dist| < TRACK_WIDTH + (32768 >> L)                          compared in 18 bits
    excise = enabled[E] and on_track(c) and (active[E] or active[E-1] or active[E-2] or active[E-3])

P is the track position in units of fs/65536. TRACK_WIDTH is a half-width in the same units, so the band that is
covered does not depend on C and can reach the whole band. A channel is 65536/C units wide (4,096 units, or
1.92 MHz, at C = 16), and on_track adds half a channel to the half-width, so a tile is on the track when the nearer
edge of its channel lies closer than TRACK_WIDTH to P. Frames E - 1 to E - 3 are taken modulo the table
size. The engine acts on the tile as follows.

* An excised tile is overwritten with fill[c].
* A tile that is not excised while enabled[E] = 1 is read, and fill[c] takes the word read.
* A tile that is not excised while enabled[E] = 0 is left as it is, and fill[c] is set to 0.

A tile is excised when its frame or any of the three frames before it overlaps an active symbol, because the
polyphase filter spreads each input frame over the three output frames that follow it. Fill registers are 0 after
a restart and stay 0 while excision is inactive, so a fill holds only a tile that was judged clean while
excision was active. excision_active in STATUS is enabled[E] of the engine's current frame.

In every active pair, port 0 of the hold buffer takes the channelizer's write in cycle A and the engine's access
in cycle B. Slot s lies in u_hold(s >> 9) at address s & 511.


Sweeps
------

rx_sweep marks the first sample of a sweep. It is captured on both edges, and a sample's sweep flag is the OR of
the rising-edge and falling-edge captures of its period. The flag travels with the sample through the FIFO and
the detector to the timing loop.

* sweep_in[F] is set when any sample of frame F carries the flag, and the track position restarts at TRACK_START
  at such a frame.
* sweep_seen is set by the first flagged sample that the timing loop processes after a stream restart. Excision
  stays inactive until then, so a sweep start lost in a reset never leaves a wrong track in valid frames.
* A symbol whose prefix and end lie in different sweeps cannot correlate. A decision whose span of 1,120 samples
  holds a flag therefore repeats the previous decision.


Frame validity
--------------

The receiver keeps run, the number of consecutive samples accepted by the core, saturating at 4C. run returns to
0 on a lost sample, on an rx reset and while core_reset_seen (core_rst_n synchronized into the west rx_clk
branch) is asserted. At the last sample of frame F, valid[F] takes the value (run >= 4C), run counting that
sample. Every valid bit is cleared by an rx reset and while core_reset_seen is asserted, which is at most four
rx_clk periods after core_rst_n falls.

A frame is therefore valid when it and the three frames before it were accepted in full since the last rx or core
reset, and no core reset has occurred between its entry and the read of each of its words. Validity is judged
for every word when the word is read, so a core reset can make the rest of a frame invalid after part of it has
left. An invalid word is sent as zero with its validity bit at 0. After an rx reset with the core already running,
frames 0, 1 and 2 are invalid and frame 3 is the first valid frame.


Hold ring and latency
---------------------

The west rx_clk branch owns time. It counts samples modulo 1,536 from 0 after an rx reset, one per rx_clk period,
whether the core accepts the sample or not, and every sample carries its index through the FIFO. The
channelizer writes the channel samples of frame f to slots f·C to f·C + C - 1. Every period the west sends
{slot, valid[frame(slot)], first} to the east, where first marks channel 0.

The read slot is a second counter in the west that runs 1,405 periods behind the sample index. It is reset to 131
(1,536 - 1,405) and advances at the same edges as the index, so the bus carries slot s from the edge at which
sample s + 1,405 enters. The east read pipeline is three rising edges deep, which makes up the rest of the
latency. With sample s entering at rx_clk rising edge k, slot s moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - rx_clk edge
     - Step for slot s
   * - rising k
     - sample s enters, I captured
   * - rising k + 1,405
     - the west launches slot s, its validity and its first-word flag
   * - falling after k + 1,405
     - the east captures the bus
   * - rising k + 1,406
     - port 1 of u_hold(s >> 9) reads address s & 511
   * - rising k + 1,407
     - the read register takes dout1
   * - rising k + 1,408
     - the rising flop of each DDR stage takes the I half and tx_clk rises, and a register takes the Q half
   * - falling after k + 1,408
     - the falling flop of each DDR stage takes the Q half

The Q half is registered at k + 1,408 because the read registers take the next word at that edge. Every bench
run measures the latency at the ports and prints it. A gate-level simulation of the latency at eight core_clk
phase offsets is planned with the full layout run and has not been run yet.

.. list-table:: Events for slot s, in samples after sample s entered
   :header-rows: 1
   :widths: 52 16 16 16

   * - Event
     - C = 16
     - C = 32
     - C = 64
   * - Frames in the ring (1,536/C)
     - 96
     - 48
     - 24
   * - Channel sample written, at most
     - 150
     - 150
     - 150
   * - Every symbol that the frame overlaps decided, at most C - 1 + 1,112 + 96
     - 1,223
     - 1,239
     - 1,271
   * - Engine visits slot s, in accepted samples
     - 1,280
     - 1,280
     - 1,280
   * - Margin of the decision before the engine
     - 57
     - 41
     - 9
   * - Slot s leaves at the east pins, in rx_clk periods
     - 1,408
     - 1,408
     - 1,408
   * - Slot s written for sample s + 1,536, at least
     - 1,536
     - 1,536
     - 1,536

The decision bound follows from the frame's last sample, which lies at most C - 1 samples after slot s. A
long-prefix symbol of 1,112 samples can start there, and its decision is ready 96 samples after its end. The
four-frame rule adds frames E - 1 to E - 3, whose symbols are decided earlier. The 150 samples are a bound that
the channelizer must meet at every size, so a frame's last tile is written long before the engine reaches it.

The engine visits slot s in the pair that accepts sample s + 1,280, and its pipeline makes the port 0 access to the
slot two pairs later, in the pair that accepts sample s + 1,282. The FIFO delay stays below ten periods even with
the FIFO full and is about two in steady operation, so the access ends within about ten periods of edge k + 1,282,
more than 110 periods before the east read at k + 1,406. The channelizer rewrites slot s for sample s + 1,536 no
earlier than edge k + 1,536, 130 periods after the read. The two ports of the hold buffer therefore never address
the same word at the same time, and the order of accesses follows from the slot arithmetic alone.

A frame table entry is rewritten 1,536/C frames after it was written. The engine needs it 1,280/C frames after it
was written and, for the four-frame rule, three frames later still. 1,280/C + 3 < 1,536/C holds while C is below
85, which covers every allowed size (83 against 96 frames at C = 16).

1,280, 1,408 and 1,536 are multiples of 64 and therefore of every allowed frame size, so a frame never straddles
the end of the ring and the engine meets channel 0 of a frame in the same pair as the input.


Resets and stream restart
-------------------------

Each reset pin asserts asynchronously and is released in every domain that it clears through an iex_reset_sync
(two flops with asynchronous clear). The register file and its port take reg_rst_n, core_rst_n and rx_rst_n as
levels through an iex_sync instead, as does the core side of both handshakes for reg_rst_n, so that a reset
assertion never reaches the enable or the data of a flop that it does not clear (make check-reset-crossings). In test_mode each iex_reset_sync passes its pin
through, so the tester controls the resets. The block leaves shift mode only through a reset of every domain, because shifting leaves
every flop in an arbitrary state.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Synchronized reset
     - Clock
     - Source
     - Clears
   * - rx_rst_west_n
     - rx_clk west
     - rx_rst_n
     - u_rx
   * - fifo_wr_rst_n
     - rx_clk west
     - rx_rst_n and core_rst_n
     - write side of u_fifo
   * - core_reset_seen (core_seen_n inverted)
     - rx_clk west
     - core_rst_n
     - run and the valid bits, while asserted
   * - rx_rst_east_n
     - rx_clk east
     - rx_rst_n
     - east read pipeline
   * - tx_clear_n (iex_sync, a level)
     - rx_clk east
     - rx_rst_n
     - DDR output stages, synchronously
   * - stream_rst_n
     - core_clk
     - core_rst_n and rx_rst_n
     - core units, u_seq, read side of u_fifo, status capture
   * - core_config_rst_n
     - core_clk
     - core_rst_n
     - the core's configuration registers and the core side of both handshakes
   * - core_reg_clear_n (iex_sync, a level)
     - core_clk
     - reg_rst_n
     - core side of both handshakes, synchronously
   * - reg_port_rst_n
     - reg_clk
     - reg_rst_n
     - reg_ack and reg_rdata, at the outputs
   * - reg_clear_n (iex_sync, a level)
     - reg_clk
     - reg_rst_n
     - register file, register port and reg side of both handshakes, synchronously
   * - reg_core_clear_n (iex_sync, a level)
     - reg_clk
     - core_rst_n
     - reg side of both handshakes, status_word among them, synchronously
   * - reg_rx_clear_n (iex_sync, a level)
     - reg_clk
     - rx_rst_n
     - reg side of the status handshake, status_word among them, synchronously

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Reset
     - Minimum length
     - Reason
   * - rx_rst_n
     - 4 rx_clk periods (130.2 ns)
     - The DDR stages are cleared by a level through a two-flop synchronizer, which must see the reset on at least
       one rising edge after it settles.
   * - core_rst_n
     - 4 reg_clk periods (200 ns)
     - It clears state in all three domains, and reg_clk is the slowest of them.
   * - reg_rst_n
     - 4 reg_clk periods (200 ns)
     - It clears the handshakes in the reg_clk and core_clk domains.

A shorter pulse is not allowed. A reset of every domain at once, of any length at or above these, is allowed from
any state.

Stream restart
~~~~~~~~~~~~~~

The stream restarts when the later of rx_rst_n and core_rst_n is released. After core_rst_n, n = 0 is the sample
whose I half is captured at the first rising edge of rx_clk after the release, or at the next one when the release
meets that edge, and never one before index 0. The FIFO's write side and read side leave reset together, so both pointers start at 0, and words written while the read side is still leaving reset
are read afterwards. The macros keep their contents through a reset and start at random in gate-level simulation,
so no stale word may reach a valid output. The following rules ensure this.

* The lag product is 0 for n < 1,024.
* p(n - 72) is taken as 0 for n < 72.
* The first fold writes every histogram bin.
* locked, sweep_seen, the frame tables and the fill registers are cleared.
* The first three frames are invalid.

Excision stays inactive until the loop has locked and a sweep start has been processed.

rx_rst_n alone
~~~~~~~~~~~~~~

The west stops capturing, and the index restarts at 0 after the release as the Cochem-IEX interface defines. run
and every valid bit are cleared. The FIFO and the core are reset, and the stream restarts after the release. The
east read pipeline is reset at once, so the lanes carry zero words with tx_frame low, and tx_clk keeps running.
clear_n reaches the lane stages at the second rising edge after the assertion and clears them at the third, after
which a lane can show one stray level in that high half. After the release the east sends invalid words until the
first valid frame of the new stream arrives, 1,408 + 3C periods (1,456 at C = 16) after index 0 entered. The
first of these words, slot 128 at the third rising edge after the release, comes from the read pipeline's reset
state and carries its first-word marker from a flag that the east reset sets. The register file, the
configuration in the core and both handshakes are not affected, so no configuration transfer is needed. The status
capture is cleared with the timing loop, and STATUS from the synchronized level, so STATUS reads 0 apart from
config_pending in reads taken from the fourth rising edge of reg_clk after the assertion (the fifth when the
assertion meets the first) until the first status transfer after the release, and shows the restarted loop from
then on. Reads taken earlier return the last capture.

core_rst_n alone
~~~~~~~~~~~~~~~~

The core units, the FIFO and the sequencer are reset, and samples that arrive meanwhile are lost. The index keeps
counting. Within four rx_clk periods run and every valid bit are cleared, so every frame not yet read leaves as
zero words with validity 0, and tx_clk keeps running. The latency is unchanged. The core's configuration returns
to the reset values, the core side holds both acknowledges high, and the reg side ends both requests from the
synchronized level. The register file keeps its RW registers. STATUS reads 0, with config_pending at 1, in reads taken
from the fourth rising edge of reg_clk after the assertion (the fifth when the assertion meets the first) until
the first status transfer after the release. Reads taken earlier return the last capture and config_pending as it
stood. After the release a
full configuration transfer brings the register file's values to the core, and the stream restarts. Frames become
valid again once four frames in a row have been accepted in full.

reg_rst_n alone
~~~~~~~~~~~~~~~

reg_ack and reg_rdata fall at the assertion, and the register file returns to its reset values from the
synchronized level, at the third or fourth rising edge of reg_clk. The register port acknowledges no request until
both synchronizers have let go, at the second rising edge of reg_clk after the release. The core side holds both
acknowledges high from its own synchronized level, within four core_clk cycles of the assertion, so the core loads
a transfer in progress whole or not at all, and a write that the port takes after the assertion never reaches it.
No read is acknowledged while reg_rst_n is low, and STATUS reads 0 apart from config_pending until the first
status transfer after the release. The
core keeps its configuration until the transfer after the release brings it the reset values, so EXCISE_ENABLE is
then 0 and frames that enter afterwards are not excised. The stream, the frame validity and the latency are not
affected.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 12 38

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Sinks
   * - rx_clk
     - AFE, west pin
     - 32.552 ns, DDR
     - 1.0 ns
     - west capture, index and FIFO write, east read and DDR stages, hold-buffer port 1
   * - tx_clk
     - generated on the tx_clk port from rx_clk
     - 32.552 ns
     - 0.05 ns
     - none, it is the timing reference of the east lanes
   * - core_clk
     - SoC PLL, south pin
     - 12.5 ns
     - 0.4 ns
     - core units, port 0 of every macro, port 1 of u_branch
   * - reg_clk
     - host, north pin
     - 50 ns
     - 1.5 ns
     - register file, reg side of both handshakes
   * - scan_clk
     - tester, south pin
     - 40 ns, shift only
     - 0.4 ns
     - every tree in shift mode

The hold uncertainty is 0.05 ns for every clock. rx_clk, core_clk and reg_clk are mutually asynchronous. tx_clk
has no uncertainty beyond 0.05 ns, because its jitter is common to the east lanes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - rx_clk, tx_clk, core_clk, reg_clk
   * - shift
     - 1
     - 1
     - scan_clk on every tree, through the four clock muxes

Scan is full scan with clock gating. The clock gate of each core unit is sky130_fd_sc_hd__sdlclkp, whose scan
enable is scan_en. The gates are also enabled while the stream reset is asserted, so unit registers are cleared by
clock edges as well as by the reset's asynchronous assertion. There are eight chains, one each for the west rx_clk
branch, the east rx_clk branch and reg_clk, and five balanced chains for core_clk. No chain crosses between trees,
no chain ends on the first stage of a synchronizer, and negative-edge flops stand at the head of their chain. The
chains are stitched in the flow, so scan_out is 0 and scan_in is unread in the RTL.

The flow swaps every flop for its scan twin after the floorplan (flow/scan_replace.tcl) and stitches the chains by
location after a rough placement (flow/scan_stitch.tcl). Each chain ends on a flop that reset clears, so scan_out is
known once reset has acted in func mode.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 12 38 16 16 18

   * - Chain
     - Tree
     - Flops
     - Falling-edge flops at the head
     - Shift clocks to fill
   * - 0
     - west rx_clk branch
     - 500
     - 13
     - 499
   * - 1
     - east rx_clk branch
     - 174
     - 30
     - 173
   * - 2
     - reg_clk
     - 279
     - 0
     - 279
   * - 3 to 7
     - core_clk, one region each from west to east
     - 746 each
     - 0
     - 746

A falling-edge flop at the head of a chain takes its bit half a period after scan_in changes, so chains 0 and 1
fill in one scan_clk period fewer than their flop count. No chain inverts.

In shift mode every tree runs on scan_clk, so a functional path between two trees, such as a crossing into a
synchronizer, becomes a hold path of one clock with the difference of the trees' insertion delays as skew. Hold is
therefore repaired with the shift-mode constraints at the slow and fast corners after the functional repair
(flow/hold.tcl), rather than excepted.


Clock trees
-----------

An iex_clock_mux stands at the root of each tree and selects scan_clk in shift mode. The roots are those of
core_clk and reg_clk, the west rx_clk branch at the west pin, and the east rx_clk branch at the east end of the
trunk, so that the east branch takes scan_clk from the south pin rather than back along the trunk.

core_clk enters at the middle of the south edge, so no sink is more than about 3 mm of route from the pin. Its
upper levels are an H-tree of clkbuf_16 with taps of up to 900 um, three levels over the 2.5 to 1 core, built by
script down to the leaf clusters, and each unit's clock gate is cloned for every leaf cluster. The macro clock pins
on core_clk hang on leaves of the register tree. The target is 0.6 ns of skew and at most 3.5 ns of insertion at
the slow corner.

.. list-table:: core_clk insertion at the slow corner (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - ns
   * - Port buffer
     - 0.33
   * - Test mux
     - 0.62
   * - H-tree
     - 1.50
   * - Clock gate
     - 0.46
   * - Leaf
     - 0.38
   * - Total
     - 3.29

rx_clk splits after its test mux at the west pin. The west branch clocks the 26 capture flops, the index counter
and the FIFO write side, with at most 0.5 ns of skew and 3.0 ns of insertion at the capture flops. A trunk of
clock buffers along the middle band carries rx_clk to the east branch, which clocks the port 1 pins of the hold
buffer, the read pipeline, the 17 DDR output stages and the forwarded tx_clk. The two branches are not balanced against each other.
The only paths between them are the slot, validity and first-word signals, which are launched on the rising edge
in the west and captured on the falling edge in the east. The trunk delay therefore needs no hold repair and
leaves half a period for setup. The east branch has its own reset synchronizer, fed from the rx_rst_n pin, so no
reset path crosses the trunk on one edge. The west capture flops and the east launch flops are listed as
registers clocked apart for pin timing, because both are timed against a clock at the pin and the trunk pulls the
mean arrival between them.

No clock is used as data. Each east lane leaves through a rising-edge flop and a falling-edge flop whose outputs
are combined by one XOR cell and the output buffer.

::

    rise_q <= clear_n ? (d_rise ^ fall_q) : 0        rising edge
    fall_q <= d_fall ^ rise_q                        falling edge
    q = rise_q ^ fall_q

The pin shows d_rise from the rising edge and d_fall from the falling edge. The stages have no asynchronous reset.
clear_n, rx_rst_n through a two-flop synchronizer, clears the rising flops synchronously. A cleared rising flop
shows its falling flop's value for one half period, so a lane can show a stray level once, in the high half after
the clear takes effect. By then the read pipeline, which is reset asynchronously from the pin, feeds the lanes zero
words with tx_frame at 0, and the pins settle at 0.

tx_clk is the east branch itself, forwarded through a delay cell (clkdlybuf4s25), an XOR cell with its second input
tied low and the output buffer (iex_clock_forward). A delay cell (clkdlybuf4s25) and a clkbuf_1 stand in for a
lane flop's clock-to-output, and the XOR and output buffer are the lanes' own cells, so each lane's path from the
leaf matches tx_clk's. Both arcs of
the forwarded path are positive unate, so the timer takes each tx_clk edge from the same rx_clk edge through the
cells that make it, and common-path pessimism removal cancels the tree down to the leaf. tx_clk runs whenever the
east branch runs, through every reset, and no reset can cut a pulse. With 6 fF of load the two cells take 0.66 ns
at the slow corner, 0.37 ns at the typical one and 0.25 ns at the fast one. The lane flops' clock-to-output
averages 0.68, 0.36 and 0.24 ns over both flops and both transitions, so the stand-in matches within 20 ps.
Where placement puts the forwarded clock's XOR more than 10 um from the clkbuf_1, the slew at the XOR's input makes
tx_clk late against the lanes, and the east ECO stage (flow/eco_east.tcl) then makes the clkbuf_1 a clkbuf_2 in
place. In the layout of record the XOR lies 14.8 um from it, so the stage made it a clkbuf_2.

All 18 stages, the forwarded clock's delay cell included, hang on one east leaf net and sit in one cluster beside
the tx pins. The stages are kit cells in the RTL, and before routing the flow gives every stage the same XOR and
output buffer and keeps them and the delay cell from repair (flow/east_stages.tcl). The per-lane skew report
(flow/lane_skew.tcl) gives each lane's offset from tx_clk on each edge at the slow, typical and fast corners.

The trees are built by flow/clock_tree.tcl before the stock builder runs. It places the core_clk mux at the centre of
the H-tree, clones each clock gate for every cluster of up to 36 sinks and puts a buffer of the gate's delay ahead of
each ungated cluster, so that gated and ungated registers hang at the same depth. The core_clk macro clock pins
hang on leaves of the register tree like any sink, and the three east clk1 pins are taken off before the stock
builder runs and hung beside the nearest east leaf after it (flow/cts.tcl). The stock builder grows only the rest
of the west branch, the rest of the east branch and reg_clk. The trunk nets get double width and spacing. met4 runs
north to south in this kit, so the horizontal trunk wires cannot keep to it.

test_mode and scan_en are static in each mode, but test_mode reaches every tree root and reset synchronizer and
scan_en every scan flop across the die. flow/clock_tree.tcl gives each an H-tree of buf_8 from its pin over the box
of its sinks, with taps at most 350 um on a side, and a buf_4 for each group of up to 24 sinks within 150 um, in
place of the buffers of earlier repair. Every stage then drives a short wire, within the 0.5 ns slew limit at the
slow corner. Each scan_in pin drives the head of its chain, up to 2 mm away, through a buf_8 every 600 um. The
functional constraints hold these nets constant, so timing repair would leave them unbuffered.


Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 40 28

   * - From
     - To
     - Signal
     - Scheme
   * - rx_clk west
     - core_clk
     - FIFO write pointer, Gray, 8 entries
     - two-flop synchronizer
   * - rx_clk west
     - core_clk
     - FIFO words, 36 bits
     - qualified by the synchronized pointer
   * - core_clk
     - rx_clk west
     - FIFO read pointer, Gray
     - two-flop synchronizer
   * - reg_clk
     - core_clk
     - configuration request, snapshot words
     - request synchronized, words qualified
   * - core_clk
     - reg_clk
     - configuration acknowledge
     - two-flop synchronizer
   * - reg_clk
     - core_clk
     - status request
     - two-flop synchronizer
   * - core_clk
     - reg_clk
     - status acknowledge, status snapshot
     - acknowledge synchronized, words qualified
   * - core_clk
     - rx_clk east
     - channel samples
     - through the hold buffer, ordered by the slot arithmetic
   * - pins
     - every domain
     - rx_rst_n, core_rst_n, reg_rst_n
     - reset synchronizers, and level synchronizers for tx_clear_n and the register file's handshakes

Each crossing path has a set_max_delay -ignore_clock_latency bound and a set_false_path -hold, each with a written
reason. A Gray pointer's bound is shorter than one period of the faster clock, so a synchronizer never sees two
bits change. A qualified word's bound is shorter than the synchronization delay of its qualifier, two periods of
the receiving clock. A word stays stable from the moment its qualifier is raised until it is acknowledged. There
are no clock groups, and the only multicycle paths are the edge pairings of the east lanes.


Timing budgets
--------------

Setup is checked at ss, 1.60 V, 100 C, and hold at ss and ff. Derates of 5% apply early and late to cells and
nets, and 10% to the macros, which have only a typical view.

core_clk stage
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item at ss, 1.60 V, 100 C
     - ns
   * - Period
     - 12.50
   * - Setup uncertainty
     - -0.40
   * - Clock skew
     - -0.60
   * - 5% derate, late at launch and early at capture, on about 1 ns of unshared clock path each
     - -0.10
   * - Clock-to-output of sky130_fd_sc_hd__sdfrtp_1, about 0.70 ns, derated
     - -0.74
   * - Setup of the scan flop
     - -0.75
   * - Logic and wire, derated
     - 9.91
   * - Logic and wire at face value (9.91/1.05)
     - 9.44

A stage therefore has about 9.4 ns of logic and wire. A full adder of the kit takes about 0.9 to 1.15 ns on its
carry and sum arcs at this corner, or about 1.2 ns with its wire, so a stage holds about eight full-adder delays.
Multipliers of 12 by 12 bits and wider take two stages.

SRAM read path
~~~~~~~~~~~~~~

The macros read at the rising edge and give data after the falling edge, 0.4 to 0.5 ns after it in their
typical view. With the 10% derate and the clock arrival at the macro, read data is valid about 7 ns after the
rising edge. That leaves about 3.7 ns for the wire to the first register and its setup after uncertainty and skew,
so read data is registered at once in a flop beside the macro pins. These slacks rest on typical-only models and
are estimates.

West window
~~~~~~~~~~~

Each west bit is valid from 4.0 ns before to 4.0 ns after its rx_clk edge at the pins, an 8.0 ns window in a
half period of 16.276 ns. The input delays are therefore -max 12.276 ns (16.276 - 4.0) and -min 4.0 ns against
rx_clk at the pin, on both edges. With the clock insertion L at the capture flop and the data delay d from the
pin, the slacks are:

::

    setup = 4.0 - 1.0 + (L - d - t_setup)          at least 3.0 ns while L >= d + t_setup
    hold  = 4.0 - 0.05 - L + (d - t_hold)          at least 0.95 ns at L = 3.0 ns while d >= t_hold

Setup thus has about 3 ns of slack at the smallest insertion and hold about 1 ns at the largest. The capture
delays L - d of the 26 capture flops must agree within 0.8 ns at every corner, because the AFE trims one phase
for all lanes. The rx_clk skew of 0.5 ns at the capture flops takes most of it, and the remaining 0.3 ns covers
the data paths. These are kept equal by identical input buffers, capture flops within 30 um of their pins and
one clock net for all 26 capture flops.

East window
~~~~~~~~~~~

Each east lane must switch within 0.6 ns of the tx_clk edge at the pins at every corner, because the range
processor has a single deskew trim. The output delays are -max -0.6 ns and -min 0.6 ns against tx_clk. Each
lane's rising-edge launch is paired with tx_clk's rising edge and its falling-edge launch with tx_clk's falling
edge, by multicycle 0 for setup and -1 for hold. The opposite-edge pairs are false paths, because a lane's flop
changes only in its own half period.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item, each side of the window
     - ns
   * - Window
     - 0.60
   * - Uncertainty
     - -0.05
   * - 5% derate on the unshared part of a lane and of tx_clk (leaf net, flop or its stand-in, XOR and buffer,
       about 1.3 ns at the slow corner), early on one and late on the other
     - -0.13
   * - Spread of the lane flops' clock-to-output over both flops and both transitions, about each side of the
       stand-in, at the slow corner
     - -0.06
   * - Mismatch of the stand-in
     - -0.02
   * - Left for the leaf arrival, placement and output wire of each lane
     - 0.34

Register port
~~~~~~~~~~~~~

The register inputs arrive 20 ns after the reg_clk edge, which leaves 28.5 ns to the first register after 1.5 ns
of uncertainty. The outputs must be valid 22 ns before the next edge, which leaves 26.5 ns from the clock edge.


Memories
--------

All macros are sky130 OpenRAM dual-port memories with typical-only Liberty. Port 0 reads and writes, and port 1
only reads. An unused port 1 has csb1 = 1, addr1 = 0 and clk1 tied to the port 0 clock, and wmask0 is always
4'hF.

.. list-table::
   :header-rows: 1
   :widths: 18 26 24 16 16

   * - Instance
     - Macro
     - Port 0
     - Port 1
     - Use
   * - u_lag_lo, u_lag_hi
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - core_clk, read x(n-1024) then write x(n)
     - unused
     - lag line, 1,024 samples
   * - u_hold0 to u_hold2
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - core_clk, channelizer write and engine access
     - rx_clk east, read
     - hold buffer, 1,536 slots
   * - u_branch
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - core_clk, read frame f-3 then write
     - core_clk, read frames f-1 and f-2
     - branch history, 4C words
   * - u_movsum
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - core_clk, read p(n-72) then write p(n)
     - unused
     - moving-sum window, 72 words
   * - u_histogram
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - core_clk, read-modify-write of one bin
     - unused
     - timing histogram, 137 bins

The macro Liberty sets a 0.04 ns slew limit on the address and mask pins that no cell of the kit meets. Those
pins are listed as macro pins and held to the slew limit of the constraints instead.


Floorplan
---------

.. list-table:: Outline from the trial synthesis at C = 16
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - Five 512x32 macros of 683.10 by 416.54 um and three 256x32 macros of 479.78 by 397.50 um
     - 1.995 mm2
   * - Cells after synthesis, 48,193 of them
     - 0.315 mm2
   * - Core area, (1.995 + 0.315)/0.46
     - 5.02 mm2
   * - Core height at 2.5 to 1
     - 1,417 um
   * - Hold-buffer column, 2 x 416.54 + 70 + 2 x 40 + 2 x 6.9
     - 996.88 um
   * - Core, west to east by south to north
     - 3,522.68 by 1,425.28 um
   * - Aspect ratio
     - 2.47 to 1
   * - Starting utilization
     - 46.0%
   * - Die
     - 3,532.80 by 1,447.04 um, 5.11 mm2

The outline is long from west to east and sized so that cells and macros fill 46% of the core at the start.
flow/outline.tcl derives it from the synthesized netlist. The core area is the synthesized cell and macro area
divided by 0.46, and the core height is the larger of the height at 2.5 to 1 and the height of the hold-buffer
column. The column holds two macros of 416.54 um around a 138 um channel, an edge channel of at least 40 um at each
end, and 6.9 um for each macro, by which the alignment of its top edge can raise it. At 1,065 um it does not bind.

The core edges then move up to the 2.72 um row grid. The south edge is the first row line at which the top edges of
the south row's flush macros lie 0.8 to 1.5 um above a multiple of 6.9 um, which is four rows from the die's
origin. The north edge is the first row line above the height at 2.5 to 1 at which the core's top edge, and with it
the top of the north row's flush macros, meets the same rule, which gives 524 rows and the aspect ratio of 2.47. The core width is the core area divided
by the core height, rounded up to the 0.46 um site, and the die adds 11 sites (5.06 um) west and east of the core
and four rows (10.88 um) south and north of it.

Macros clear of the core's edges (u_branch and the hold buffer) are raised so that their top edge lies on a
multiple of 6.9 um, the global router's tile pitch. A tile row that a macro covers only in part has almost no
vertical capacity, and with the top edge 0.8 or 1.5 um above a tile edge the dout1 nets of u_hold0 overflowed
there.

The hold buffer first stood in one column of three macros, which fixed the core height at 1,490 um and the
outline at 2.23 to 1. The routed first pass showed that neither channel of that column could be narrowed. At the
west mouth of the channel between u_hold1 and u_hold2, 96 met1 and 86 met3 wires crossed a cut of 73.4 um, which
holds about 140 usable met1 tracks and 108 met3 tracks. At the east mouth of the read channel 123 met1 and 71 met3
wires crossed. The edge channels carried 54 wires at the south and 12 at the north. u_hold2 therefore leaves the
column and stands at the east end of the south row, beside u_hold0, and the outline follows from the area alone.

In that arrangement, with a 70 um read channel and a 60 um gap, the global route overflowed by 133 tracks, all at
the west mouth of the read channel and the top of the gap (x 2,746 to 2,830 um, y 414 to 560 um). There u_hold2's
dout1 wires turn east, and the port 0 control of u_hold0 and the port 1 address of u_hold2 turn south into the
gap. The read channel is therefore 138 um (20 tiles) and the gap 89.7 um (13 tiles). The column does not set the
core height, so neither costs area. The side edges of the hold-buffer macros lie on the tile grid as well, since
the macro is exactly 99 tiles wide.

The macros line the north and south edges, with port 0 facing a middle band that carries the data from west to
east. North-row macros are placed R0 and south-row macros MX, because port 0 pins lie on the bottom and west sides
of an unflipped macro. Only flips are used, because a rotated macro's met4 supply pins would run parallel to the
met5 straps.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - West strip, mid-height
     - rx pins, capture flops within 30 um of their pins, FIFO write side
   * - North row, west half
     - u_lag_lo and u_lag_hi, R0, flush with the north edge
   * - South row, west half
     - u_branch (MX, over a 40 um channel for its port 1 read registers), u_movsum and u_histogram (MX), flush
       with the south edge
   * - South row, east end
     - u_hold2 (R0) over a 40 um channel, 89.7 um west of u_hold0
   * - Middle band
     - FIFO read side, polyphase filter, FFT, detector, timing loop
   * - North-east region
     - register file under the reg pins, excision engine and track logic
   * - East column
     - u_hold0 (R0) over a 40 um channel and u_hold1 (MX) over the 138 um read channel
   * - East strip, 80 um
     - output registers, DDR output stages, tx pins
   * - South edge, middle
     - core_clk, core_rst_n, scan_clk, test_mode, scan_en and scan pins

In the hold buffer the flips make the read channel serve rx_clk alone. u_hold0 and u_hold2 stand side by side
over the south edge channel, R0, with their dout1 faces north, and u_hold1 stands over u_hold0, MX, with its dout1
face south. The channel between u_hold0 and u_hold1 is the rx_clk read channel, u_hold2's dout1 face opens onto
the core at its west mouth, and the tx pins face its east mouth. Port 0 of u_hold0 and u_hold2 faces the south
edge channel, and that of u_hold1 the open core north of it, toward the excision engine. The port 1 address pins
of u_hold2 and the port 0 control pins of u_hold0 face each other across an 89.7 um gap. Port 1's pins do not all lie
on one face. addr1[2:6] and csb1 lie on the east face, addr1[0:1] and clk1 on the top face beside dout1, and
addr1[7:8] on the bottom face, 66 um from the east edge. In R0 those two address wires enter the south edge
channel from the east, and in MX (u_hold1) they face the open core. The read registers of each
macro sit beside its dout1 pins. The gaps between macros of a row carry soft placement blockages so that the
placer does not fill their mouths.

Each SRAM output pin that has loads drives one buf_2 placed beside it, just outside the 8 um halo, and the buffer
drives the rest of the net (flow/port_registers.tcl). No macro output then drives more than the 27.56 fF that its
Liberty allows, wherever the first register lands.

Signals are routed on met1 to met4. The grid uses met1 rails, met4 straps running north to south and met5 straps
running west to east. The met4 straps stop at the macro halos, and the met5 straps cross the macros and connect to
their met4 supply pins.

The block is fed from a ring at its edges, so the IR analysis takes its sources at the ends of the straps on all
four edges. The static drop limit is 3% of 1.80 V, which is 54 mV on the supply rail and 54 mV on the ground rail.
The block is one level, so the whole limit is its own. Each macro is taken at 8 mW, about 4.4 mA, as an estimate.


Size parameter
--------------

CHANNELS sets the FFT size, the number of polyphase branches, the branch history depth (4C words, at most 256),
the coefficient table and the fill registers. The frame tables and the frame-validity table have one entry for
each of the 1,536/C frames of the ring. The coefficient and twiddle ROMs hold a table for each allowed value and
select one by their CHANNELS parameter. The ring, the latency and the engine offset do not change with C.

CHANNELS is 16. Of the allowed values it gives the cell count nearest the planned 38,000. The trial synthesis
(yosys with SYNTH_HIERARCHICAL, ABC_AREA and -noabc) gave 56,750 cells at 32 channels and 48,193 at 16, and 64
channels would only add cells, since the FFT gains a stage and the fill registers double. The run record Trial
synthesis and the channel count gives the counts by unit.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Size
     - C = 16
     - C = 32
     - C = 64
   * - Channel width
     - 1.92 MHz
     - 0.96 MHz
     - 0.48 MHz
   * - FFT stages
     - 4
     - 5
     - 6
   * - Branch history in u_branch, words
     - 64
     - 128
     - 256
   * - Fill registers
     - 16
     - 32
     - 64
