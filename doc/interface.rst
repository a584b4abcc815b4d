Cochem-IEX interface
====================

Cochem-IEX takes complex samples from the AFE on a DDR link at its west edge and sends excised channel samples to
the range processor on a DDR link at its east edge. A host reaches the registers over a four-phase
request and acknowledge port on the north edge. core_clk, its reset and the scan pins enter at the south edge.
This document gives what is seen at the pins and in the registers. The units behind them, their numerics and the
reset rules are given in the Cochem-IEX specification.


Ports
-----

Every input is driven by sky130_fd_sc_hd__buf_4 and every output drives 10 fF. Delays are given at the pins.

.. list-table::
   :header-rows: 1
   :widths: 13 7 7 20 8 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Timing
   * - rx_clk
     - in
     - 1
     - clock, 32.552 ns
     - west
     - forwarded by the AFE, asynchronous to core_clk and reg_clk. Any period from 25.0 to 32.552 ns at 50% duty
       cycle is allowed, and the link timing is given at 32.552 ns.
   * - rx_rst_n
     - in
     - 1
     - asynchronous, active low
     - west
     - minimum length in the specification, section Resets and stream restart
   * - rx_data
     - in
     - 12
     - rx_clk, both edges
     - west
     - valid from 4.0 ns before to 4.0 ns after each edge (input delay -min 4.0 ns, -max 12.276 ns)
   * - rx_sweep
     - in
     - 1
     - rx_clk, both edges
     - west
     - as rx_data
   * - tx_clk
     - out
     - 1
     - rx_clk, forwarded
     - east
     - rx_clk through a delay cell, an xor cell and the lanes' output buffer, so that each edge of tx_clk
       follows the same edge of rx_clk. It runs whenever rx_clk runs, also during any reset, and carries
       scan_clk in test mode.
   * - tx_data
     - out
     - 16
     - tx_clk, both edges
     - east
     - each lane switches within 0.6 ns of the tx_clk edge at every corner (output delay -max -0.6 ns,
       -min 0.6 ns)
   * - tx_frame
     - out
     - 1
     - tx_clk, both edges
     - east
     - as tx_data
   * - reg_clk
     - in
     - 1
     - clock, 50 ns
     - north
     - asynchronous to rx_clk and core_clk
   * - reg_rst_n
     - in
     - 1
     - asynchronous, active low
     - north
     - minimum length in the specification
   * - reg_req
     - in
     - 1
     - reg_clk, rising
     - north
     - input delay 20 ns
   * - reg_write
     - in
     - 1
     - reg_clk, rising
     - north
     - input delay 20 ns
   * - reg_addr
     - in
     - 8
     - reg_clk, rising
     - north
     - input delay 20 ns
   * - reg_wdata
     - in
     - 32
     - reg_clk, rising
     - north
     - input delay 20 ns
   * - reg_ack
     - out
     - 1
     - reg_clk, rising
     - north
     - output delay 22 ns
   * - reg_rdata
     - out
     - 32
     - reg_clk, rising
     - north
     - output delay 22 ns
   * - core_clk
     - in
     - 1
     - clock, 12.5 ns
     - south
     - from the SoC PLL
   * - core_rst_n
     - in
     - 1
     - asynchronous, active low
     - south
     - minimum length in the specification
   * - scan_clk
     - in
     - 1
     - clock, 40 ns
     - south
     - shift mode only
   * - test_mode
     - in
     - 1
     - static
     - south
     - 0 in func, 1 in shift
   * - scan_en
     - in
     - 1
     - static in each mode
     - south
     - 0 in func, 1 in shift
   * - scan_in
     - in
     - 8
     - scan_clk, rising
     - south
     - shift mode only
   * - scan_out
     - out
     - 8
     - scan_clk
     - south
     - shift mode only; chain lengths in the plan


West link
---------

Each rx_clk period carries one sample. I is the value on rx_data[11:0] at the rising edge and Q the value at the
falling edge that follows, both 12-bit two's complement. rx_sweep is captured on both edges and marks the first
sample of a sweep. A sample's sweep flag is set if rx_sweep is 1 at either edge of its period.

The sample index counts rx_clk periods modulo 1,536. rx_rst_n must be released between a falling and a rising edge
of rx_clk. Counting the rising edges after the release as 1, 2, 3 and so on, the sample whose I half is captured
at rising edge 3 has index 0, the one at edge 4 has index 1, and so on. Every sample gets an index, whether the
core accepts it or not. Samples that arrive while rx_rst_n is low, or before edge 3, are not taken.


East link
---------

Each tx_clk period carries one word. tx_data carries the word's I in the high half of tx_clk and its Q in the low
half, both 16-bit two's complement. tx_frame carries the first-word marker in the high half and the word's
validity in the low half.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Lane
     - tx_clk high half
     - tx_clk low half
   * - tx_data[15:0]
     - I[15:0]
     - Q[15:0]
   * - tx_frame
     - 1 on the first word of a frame (channel 0), else 0
     - 1 if this word is valid, else 0

The words of a frame leave in channel order, channel 0 first. Word c of frame f carries channel c of the input
frame f. An invalid word has tx_data = 0 in both halves and still carries its first-word marker. Validity is given
for every word and can drop inside a frame after a core reset, so the receiver must discard a frame if any of its
words is invalid. After an rx reset with the core out of reset, frames 0, 1 and 2 are invalid. The rules that
decide validity are given in the specification, section Frame validity.

Latency
~~~~~~~

Sample s enters at rx_clk rising edge k when its I half is the value on rx_data at that edge. tx_clk rises once for
every rising edge of rx_clk. The word for slot s leaves on the tx_clk rising edge caused by rx_clk rising edge
k + 1,408. tx_data shows I from that rising edge to the next falling edge of tx_clk, and Q from that falling edge
to the next rising edge. The latency is exactly 1,408 rx_clk periods, 45.833 us at the nominal rate, at every
phase of core_clk.


Register port
-------------

The port is synchronous to reg_clk and follows a four-phase handshake.

1. The host raises reg_req with reg_write, reg_addr and reg_wdata, and holds all four stable until it sees
   reg_ack.
2. The block raises reg_ack at the first rising edge of reg_clk that samples reg_req high. For a read, reg_rdata
   is valid while reg_ack is high.
3. The host lowers reg_req after it has seen reg_ack.
4. The block lowers reg_ack once it sees reg_req low. The host may start a new request once reg_ack is low.

.. list-table:: A transfer at its shortest
   :header-rows: 1
   :widths: 16 42 42

   * - reg_clk edge
     - Host
     - Block
   * - 0
     - raises reg_req and drives reg_write, reg_addr and reg_wdata after the edge
     -
   * - 1
     -
     - samples reg_req high, takes a write, raises reg_ack and drives reg_rdata after the edge
   * - 2
     - samples reg_ack high and reg_rdata, lowers reg_req after the edge
     -
   * - 3
     -
     - samples reg_req low, lowers reg_ack and drives reg_rdata = 0 after the edge
   * - 4
     - samples reg_ack low and may raise the next reg_req after the edge
     -

A transfer takes at least four reg_clk cycles. A write takes effect at the edge at which the block raises reg_ack,
so a read requested afterwards returns the new value. reg_rdata is 0 whenever reg_ack is low, and during a write.
Addresses are byte addresses of 32-bit words, and reg_addr[1:0] is ignored.


Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 15 8 14 55

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x1EC5_0110
     - [31:16] 0x1EC5, [15:8] version 0x01, [7:0] CHANNELS (0x10 as built, 0x20 or 0x40 at 32 or 64 channels)
   * - 0x04
     - CONTROL
     - RW
     - 0x0000_0000
     - [0] EXCISE_ENABLE
   * - 0x08
     - TONE_STEP
     - RW
     - 0x0000_0000
     - [15:0] derotation phase step per sample, in units of 2π/65536
   * - 0x0C
     - THRESHOLD
     - RW
     - 0x0010_0000
     - [31:0] activity threshold on the sum of the metric over one 8-sample bin
   * - 0x10
     - TRACK_START
     - RW
     - 0x0000_0000
     - [15:0] track position at a sweep start, in units of fs/65536
   * - 0x14
     - TRACK_SLOPE
     - RW
     - 0x0000_0000
     - [15:0] signed change of the track position per frame, in units of fs/65536
   * - 0x18
     - TRACK_WIDTH
     - RW
     - 0x0000_0000
     - [15:0] half-width of the track, in units of fs/65536
   * - 0x1C
     - LOOP
     - RW
     - 0x0000_0403
     - [2:0] DECAY, [11:8] LOCK_COUNT
   * - 0x20
     - STATUS
     - RO
     - 0x0000_0000
     - [0] locked, [1] sweep_seen, [2] excision_active, [3] config_pending, [15:8] peak_bin, [31:16] active_count

Bits outside the listed fields read 0. RW registers read back what was written. Reads of addresses 0x24 to 0xFC
return 0. Writes to RO or unmapped addresses are acknowledged and ignored.

DECAY is used as clamp(DECAY, 1, 4), and a LOCK_COUNT of 0 acts as 1. In STATUS, locked, sweep_seen, peak_bin and
active_count are the timing loop's state, excision_active is the enabled flag of the frame that the excision
engine is visiting, and config_pending is live in the reg_clk domain. The specification defines each of them.

Configuration and status transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core runs on its own copy of the RW registers. A write to any RW register marks the configuration dirty, and
either reset sets the mark as well. When the configuration is dirty and no transfer is in progress, the register
file copies every RW register into a snapshot, clears the dirty mark and sends the snapshot to the core with a
four-phase handshake. A write taken at the reg_clk edge at which the snapshot is taken is not in it and marks the
configuration dirty again. config_pending reads 1 from a write until the core has loaded a snapshot taken after
it and the handshake has completed. When config_pending reads 0, the core runs the values that the register file
shows.

STATUS is refreshed by back-to-back transfers from the core. Each transfer captures locked, sweep_seen,
excision_active, peak_bin and active_count in one core_clk cycle, and the register file takes them in one reg_clk
cycle and shows them three cycles later. STATUS therefore always shows one consistent state of the core. A sample reaches the timing loop's state
within 24 rx_clk periods of its entry, and locked, sweep_seen, peak_bin and active_count in STATUS reflect every
sample that entered at least 1.5 us before the reg_clk edge that takes the read. At the sample that closes a fold, peak_bin and locked can change before
active_count counts the decision made at that sample. config_pending is not part of the capture and is read as it
stands at the edge that takes the read.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Host write to a RW register while a configuration transfer is in progress
     - Acknowledged. The register file takes the write at once and readback shows it. The snapshot in flight is
       not changed. The write marks the configuration dirty again, so another transfer follows and carries the
       value, and config_pending stays 1 until then.
   * - Host write taken at the reg_clk edge at which a snapshot is taken
     - The snapshot holds the value from before the write. The write marks the configuration dirty, so the next
       transfer carries it.
   * - Several writes before a transfer, or during one
     - Each transfer carries the values held when its snapshot is taken. Which writes share a transfer is free, and
       an intermediate value may never reach the core. The core ends on the last value written, and
       config_pending stays 1 until the core has it.
   * - STATUS read taken at the reg_clk edge at which STATUS loads
     - Returns the previous capture. Every read returns the fields of one core capture, never a mix of two.
   * - New configuration against the samples in flight
     - The sample at which the core starts to use a new value is free. Configuration is meant to be changed with
       EXCISE_ENABLE at 0 or before traffic.
   * - Request while reg_rst_n is low or its release synchronizer still holds the port in reset
     - reg_ack stays 0 and no request is taken.
   * - Request held high across the release of reg_rst_n, or raised in the first cycle after it
     - Acknowledged at the third rising edge of reg_clk after the pin's release, or at the first rising edge after
       reg_req rises if that is later. Registers read their reset values, and config_pending reads 1 until the
       reset values have reached the core.
   * - Request during core_rst_n or rx_rst_n, or in the first cycle after either is released
     - Served normally, because the register port is not affected.
   * - Write while the core is in reset
     - Acknowledged and stored, and readback shows it. The core holds its reset values while core_rst_n is low.
       Once both sides are out of reset a full transfer carries the register file to the core, and
       config_pending reads 1 until then.
   * - reg_rst_n or core_rst_n in the middle of a configuration transfer
     - The core loads the snapshot in flight whole or not at all. After reg_rst_n the core keeps the configuration
       that it then has until the transfer of the reset values. After core_rst_n the core holds its reset values
       until the full transfer that follows the release. rx_rst_n alone does not touch the core's
       configuration, so no transfer is needed.
   * - STATUS read during or after reg_rst_n or core_rst_n
     - Every STATUS field reads 0 and config_pending reads 1 in reads taken from the fourth rising edge of
       reg_clk after the assertion of either reset (the fifth when the assertion meets the first) until the
       first status transfer after both sides are out of reset. If rx_rst_n holds STATUS at 0 meanwhile,
       config_pending falls instead once the configuration transfer after the release has completed. A read
       taken earlier returns the last capture and config_pending as it stood. No read is acknowledged during
       reg_rst_n itself.
   * - STATUS read during or after rx_rst_n
     - Every STATUS field reads 0 in reads taken from the fourth rising edge of reg_clk after the assertion (the
       fifth when the assertion meets the first) until the first status transfer after the release, since the
       status capture is cleared with the timing loop. A read taken earlier returns the last capture.
       config_pending is not affected.
   * - Read of an unmapped address
     - Acknowledged, reg_rdata = 0.
   * - Write to an RO or unmapped address
     - Acknowledged and ignored.
   * - rx_sweep on both halves of one period
     - One sweep flag for the sample.
   * - West samples while rx_rst_n is low
     - Not taken and not indexed.
   * - West samples while core_rst_n is low, or with the sample FIFO full
     - Indexed and lost. Their frames and the three frames after them are sent as invalid words.
   * - East lanes while rx_rst_n is low
     - tx_clk keeps running. From the first rising edge of rx_clk after the assertion, every word is zero with
       tx_frame at 0, except that in the high half after the third rising edge a data or frame lane can show a
       stray level once. Every lane then stays at 0 until the release. After the release the lanes carry invalid
       zero words, which still carry their first-word marker, until the first valid frame arrives. An assertion
       that meets an rx_clk edge at the east synchronizers can move each of these edges one period later. At
       power-up the stray level can come after any of the first three rising edges.
   * - East lanes while core_rst_n is low
     - tx_clk keeps running and the latency is unchanged. Every word not yet sent when the reset is seen, at most
       four rx_clk periods after core_rst_n falls, is sent as an invalid zero word.


Test mode
---------

test_mode selects scan_clk at the root of every clock tree, the east rx_clk branch included, so tx_clk carries
scan_clk while test_mode is 1. A change of test_mode can shorten one tx_clk pulse, because the clock muxes switch
without synchronization. The block leaves test mode only through a reset of every domain, so test_mode falls only
while rx_rst_n, core_rst_n and reg_rst_n are low. The receiver must ignore tx_clk and the lanes from the rise of
test_mode until the east link has left that reset.
