Cochem-IEX integration notes
============================

Cochem-IEX is a hard block in sky130hd, the level ``iex`` with the top module ``iex_top``, that removes 5G NR
interference from the dechirped IF of an FMCW radar altimeter. It takes 12-bit complex samples from the AFE on a DDR
link at its west edge and sends excised channel samples to the range processor on a DDR link at its east edge,
exactly 1,408 rx_clk periods later. A host reaches its registers over a four-phase port on the north edge, and
core_clk, its reset and the scan pins enter at the south edge. The block holds eight SRAM macros and runs its core
at 80 MHz. Its function and ports are specified in the Cochem-IEX specification and the Cochem-IEX interface.

The figures below belong to the layout of release 1.0: ``make gds`` in a clean checkout on the flow stages of
commit cd4a010, with the ECO stages of commits 3f23233, 549e197 and f843e06, signed off at commit 2fc4aeb and by
the release run at commit 0e44107 (tag v1.0). Some were taken on the first run of record (flow stages of commit
ac012bb, ECO and finish of commit 4551ae4), which left slew open on 582 pins and clock-pin slew on 8; each figure
names its commit. Where a figure is missing, the text says so. No figure of the first full pass, which routed an
earlier layout, is kept.

The RTL has changed since release 1.0 (the first-word marker after an rx reset, the register file's resets, the
register port's outputs and config_pending after a register or core reset). The present run of record is a new
layout of it (``make gds`` at commit 6ef374e), signed off by the release run at commit b0ec096. Its figures are
in the Cochem-IEX config_pending repair record (runs/status_pending_repair.rst), and the hand-off views that ``make
handoff`` builds come from it. The timing model,
the link timing table, the tx_clk offsets under Clocks and the sign-off timing under Timing model are this
layout's; every other figure below that names a commit of release 1.0 was taken on that layout and not again on
this one.

Outline and pins
----------------

The outline is given in the Cochem-IEX specification, section Floorplan. The positions below are read from the
database of the floorplan stage (2_floorplan.odb) of commit 7f8322d, whose floorplan the run of record keeps. The pins
are placed with the floorplan and fixed, and no later stage moves them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 3,532.80 by 1,447.04 um, 5.112 mm2, origin at the south-west corner
   * - Core
     - (5.06, 10.88) to (3,527.74, 1,436.16) um, 3,522.68 by 1,425.28 um, 2.47 to 1
   * - Margin between core and die
     - 5.06 um west and east, 10.88 um south and north

Every signal pin sits on the die edge. West and east pins are met3 shapes 1.0 um deep and 0.3 um wide, and north and
south pins are met2 shapes 0.28 um wide and 1.0 um deep. Positions below are pin centres. Each group is centred on
the logic that it serves and runs in bus order.

West edge, x = 0, from south to north. The group is centred on the core's mid-height, with 13.6 um between pins so
that each pair of capture flops fits beside its pin.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Pin
     - Layer
     - y (um)
   * - rx_rst_n
     - met3
     - 628.66
   * - rx_data[11:6]
     - met3
     - 642.26 (bit 11) to 710.26 (bit 6), 13.6 um pitch
   * - rx_clk
     - met3
     - 723.86
   * - rx_data[5:0]
     - met3
     - 737.46 (bit 5) to 805.46 (bit 0), 13.6 um pitch
   * - rx_sweep
     - met3
     - 819.06

East edge, x = 3,532.80, from south to north. The group faces the mouth of the read channel between u_hold0 and
u_hold1.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Pin
     - Layer
     - y (um)
   * - tx_frame
     - met3
     - 482.46
   * - tx_data[15:8]
     - met3
     - 489.26 (bit 15) to 536.86 (bit 8), 6.8 um pitch
   * - tx_clk
     - met3
     - 543.66
   * - tx_data[7:0]
     - met3
     - 550.46 (bit 7) to 598.06 (bit 0), 6.8 um pitch

North edge, y = 1,447.04, from west to east. The group lies between the lag line and the hold buffer, above the
register file.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Pin
     - Layer
     - x (um)
   * - reg_rst_n, reg_clk, reg_req, reg_write
     - met2
     - 1,950.63, 1,955.23, 1,959.83, 1,964.43
   * - reg_addr[7:0]
     - met2
     - 1,969.03 (bit 7) to 2,001.23 (bit 0), 4.6 um pitch
   * - reg_wdata[31:0]
     - met2
     - 2,005.83 (bit 31) to 2,148.43 (bit 0), 4.6 um pitch
   * - reg_ack
     - met2
     - 2,153.03
   * - reg_rdata[31:0]
     - met2
     - 2,157.63 (bit 31) to 2,300.23 (bit 0), 4.6 um pitch

South edge, y = 0, from west to east. The group is centred on the middle of the die, where the core_clk H-tree
starts.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Pin
     - Layer
     - x (um)
   * - scan_in[7:0]
     - met2
     - 1,720.63 (bit 7) to 1,752.83 (bit 0), 4.6 um pitch
   * - test_mode, scan_en
     - met2
     - 1,757.43, 1,762.03
   * - core_clk, scan_clk, core_rst_n
     - met2
     - 1,766.63, 1,771.23, 1,775.83
   * - scan_out[7:0]
     - met2
     - 1,780.43 (bit 7) to 1,812.63 (bit 0), 4.6 um pitch

Every input was timed as driven by sky130_fd_sc_hd__buf_4 and every output as driving 10 fF. The east lanes and
tx_clk each leave through an xor2_4 and a buf_6 that are kept equal in all 18 stages. A different load on one east
pin moves that lane against tx_clk. The chip should therefore buffer the east pins close to the block and load them
alike.


Power hookup
------------

The block has one supply, VDD at 1.80 V, and its ground, VSS. Its grid has met1 rails along the rows, met4 straps
running south to north and met5 straps running west to east, all 1.6 um wide. The straps are the block's supply pins
and run out to the die edge, where the chip's ring or grid joins them. The met4 straps stop at the 8 um halo of each
macro, and a macro that stands flush with the north or south core edge cuts them off from that edge. The met5 straps
cross the macros and connect to their met4 vccd1 and vssd1 pins.

.. list-table:: Strap ends at the die edge, from the floorplan database of commit 7f8322d
   :header-rows: 1
   :widths: 12 14 37 37

   * - Layer
     - Edges
     - VDD
     - VSS
   * - met5
     - west and east
     - 52 straps, y = 38.08 + 27.2k um, up to 1,425.28 um
     - 52 straps, y = 24.48 + 27.2k um, up to 1,411.68 um
   * - met4
     - south
     - 92 straps, x = 32.20 + 27.14k um
     - 94 straps, x = 18.63 + 27.14k um
   * - met4
     - north
     - 77 straps, same grid
     - 78 straps, same grid

At the south edge no met4 strap reaches the die over u_movsum (x = 597 to 1,093 um) or u_histogram (x = 1,137 to
1,632 um), and at the north edge none reaches it over u_lag_lo (x = 57 to 756 um) or u_lag_hi (x = 800 to 1,499 um),
halos included. The chip should join every met5 strap at both ends and every met4 strap that reaches the north or
south edge. This is the feed that sign-off's drop analysis takes, with one source 1 um inside each strap end.

The specification limits the static drop to 3% of 1.80 V, 54 mV on each rail, and its limit is shared with the
chip's grid, since the drops add. Sign-off of release 1.0's layout (commit 2fc4aeb) measured the drop with this feed at
136.6 mW, the power at the typical corner over the workload's window, with each SRAM macro taken at 8 mW as an
estimate. The rest of each rail's 54 mV is left to the chip's grid.

.. list-table:: Static drop, run of record (commit 2fc4aeb)
   :header-rows: 1
   :widths: 16 24 30 30

   * - Rail
     - Limit
     - Block's own drop
     - Left for the chip's grid
   * - VDD
     - 54 mV (3%)
     - 5.67 mV (0.315%)
     - 48.33 mV (2.685%)
   * - VSS
     - 54 mV (3%)
     - 5.23 mV (0.291%)
     - 48.77 mV (2.709%)

The chip's share is the drop from its supply to the strap ends of the block. The block's figure assumes that every
strap end is fed, and it rises if fewer are.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 30 34

   * - Clock
     - Pin
     - Period
     - Sinks
     - Relation
   * - rx_clk
     - west
     - 32.552 ns, DDR
     - west capture flops, index and FIFO write, east read pipeline and DDR stages, hold-buffer port 1
     - asynchronous to core_clk and reg_clk
   * - tx_clk
     - east, output
     - 32.552 ns
     - none
     - rx_clk forwarded, same edges
   * - core_clk
     - south
     - 12.5 ns
     - core units, port 0 of every macro, port 1 of u_branch
     - asynchronous to rx_clk and reg_clk
   * - reg_clk
     - north
     - 50 ns
     - register file
     - asynchronous to rx_clk and core_clk
   * - scan_clk
     - south
     - 40 ns
     - every tree, in shift mode only
     - held at 0 in functional mode

Every crossing between rx_clk, core_clk and reg_clk lies inside the block, behind a synchronizer or the hold
buffer's slot order, and no port is timed against two clocks. The chip needs no relation between these clocks, and
their sources may run at any phase.

The block's link budgets are stated at its pins. The west window counts against rx_clk at the rx_clk pin and the
east window against tx_clk at the tx_clk pin. The chip therefore balances neither clock against anything inside the
block, but it must keep its own routes matched. Skew that the chip adds between a west lane and rx_clk comes out of
the AFE's window, and skew between an east lane and tx_clk out of the range processor's trim. core_clk clocks no
port that the chip reads, and its insertion concerns only the PLL's load. The register port's budgets count from the
mean arrival of reg_clk at the block's registers, and the host sees the block's reg_clk insertion as skew on that
port. The timing model carries it.

.. list-table:: Insertion from the clock pin, release 1.0's layout (commit 2fc4aeb)
   :header-rows: 1
   :widths: 30 12 16 16 26

   * - Clock and sinks
     - Corner
     - Insertion
     - Skew
     - Run
   * - core_clk, 3,743 sinks
     - ss
     - 3.238 ns
     - 0.431 ns
     - clock report
   * - core_clk, 3,743 sinks
     - tt
     - 1.787 ns
     - 0.253 ns
     - clock report
   * - core_clk, 3,743 sinks
     - ff
     - 1.191 ns
     - 0.171 ns
     - clock report
   * - rx_clk, 26 capture flops
     - ss
     - 1.279 ns
     - 0.322 ns
     - clock report
   * - rx_clk, 26 capture flops
     - tt
     - 0.714 ns
     - 0.200 ns
     - clock report
   * - rx_clk, 26 capture flops
     - ff
     - 0.462 ns
     - 0.116 ns
     - clock report
   * - reg_clk, 138 port registers
     - ss
     - 2.064 ns (mean)
     - 0.032 ns (port registers from the mean)
     - sign-off, clocks
   * - reg_clk, 138 port registers
     - tt
     - 1.138 ns (mean)
     - 0.021 ns (port registers from the mean)
     - sign-off, clocks
   * - reg_clk, 138 port registers
     - ff
     - 0.770 ns (mean)
     - 0.015 ns (port registers from the mean)
     - sign-off, clocks

The clock report (``make checks``) takes each latency from the clock pin with sign-off's extracted parasitics and
without the constraints' derates. reg_clk's figures are sign-off's: the mean clock arrival at the block's registers,
with the constraints' derates, and the largest distance of a port register from that mean.

.. list-table:: tx_clk edge at its pin after the same rx_clk edge at the rx_clk pin, run of record
   :header-rows: 1
   :widths: 28 36 36

   * - Corner
     - Rising edge
     - Falling edge
   * - ss
     - 4.664 to 5.173 ns
     - 4.880 to 5.410 ns
   * - tt
     - 2.563 to 2.842 ns
     - 2.711 to 3.006 ns
   * - ff
     - 1.684 to 1.864 ns
     - 1.773 to 1.970 ns

These offsets come from the lane skew report of the run of record, early to late. In the same report every east lane
switches within 0.6 ns of its tx_clk edge at every corner, from +0.374 to -0.286 ns at ss, +0.167 to -0.183 ns at tt
and +0.090 to -0.128 ns at ff, and the west capture delays differ by at most 0.337 ns (ss, both edges, early).

tx_clk is the east leaf of rx_clk forwarded through a clkdlybuf4s25_1 and a clkbuf_1 (a clkbuf_2 in the run of
record, where the east ECO stage resized it), which stand in for a lane flop's clock-to-output, and then through the lanes' own xor (one input tied low) and output buffer. Every arc of that path is
positive unate, so each tx_clk edge follows the same rx_clk edge. With 6 fF of load, the closure pass measured the
stand-in within 0.03 ns of the rising lane flop's clock-to-output and within 0.08 ns of the falling lane flop's at ss,
tt and ff. tx_clk contains no flop and no reset. It runs whenever rx_clk runs, through every reset, and carries scan_clk
while test_mode is 1. In shift mode the east branch takes scan_clk through a clkdlybuf4s25_1 at the scan_clk input of
its root mux, which brings the east flops and tx_clk nearer the mean arrival of scan_clk. Functional mode does not pass
through that cell.


Resets
------

All three resets are active low and asynchronous. Each asserts at once and is released through a synchronizer in
each domain that it clears, and the chip may drive them from any clock. The register file and its handshakes take
reg_rst_n and core_rst_n through two-flop synchronizers, a few clock cycles after the assertion, while reg_ack and
reg_rdata fall at once. A shorter pulse than the minimum below is
not allowed, because each length covers the clocks and handshakes that the reset must clear. rx_rst_n must be
released between a falling and a rising edge of rx_clk, since the sample index counts the rising edges after the
release. A reset of every domain at once, at these lengths or longer, is allowed from any state. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 13 19 68

   * - Reset
     - Minimum length
     - Alone, it
   * - rx_rst_n
     - 4 rx_clk periods (130.2 ns)
     - restarts the sample index, the FIFO and the core's stream. The east lanes send zero words with tx_frame at 0
       while tx_clk keeps running. After the release the east sends invalid words until the first valid frame,
       1,456 rx_clk periods after index 0 entered. Registers and the core's configuration are kept, and STATUS
       reads 0 until the first status transfer after the release.
   * - core_rst_n
     - 4 reg_clk periods (200 ns)
     - resets the core, the FIFO and the sequencer, and samples that arrive meanwhile are lost. The index keeps
       counting, and the latency is unchanged. Within four rx_clk periods every frame not yet sent leaves as
       invalid zero words. The core's configuration returns to its reset values until a full transfer after the
       release, and frames become valid again once four frames in a row have been accepted.
   * - reg_rst_n
     - 4 reg_clk periods (200 ns)
     - returns the registers to their reset values. The port takes no request until the second rising reg_clk
       edge after the release. The core keeps its configuration, or a snapshot in flight that it loads whole,
       until the transfer of the reset values, which clears EXCISE_ENABLE. The stream, frame validity and
       latency are not affected.

The exact behaviour of each reset is given in the Cochem-IEX specification, section Resets and stream restart, and
at the pins in the Cochem-IEX interface, section Requests that meet.

Shifting leaves every flop in an arbitrary state, so the block leaves shift mode only through a reset of every
domain:

1. After the last shift, stop scan_clk and assert rx_rst_n, core_rst_n and reg_rst_n.
2. Lower scan_en and test_mode while all three resets are low.
3. Start rx_clk, core_clk and reg_clk, and hold each reset for at least its minimum length with them running.
4. Release the resets, rx_rst_n between a falling and a rising edge of rx_clk.

The range processor must ignore tx_clk and the east lanes from the rise of test_mode until the east link has left
that reset.


Scan
----

Scan is full scan with clock gating. The flow replaces each flop with its scan twin and stitches eight chains by
location. No chain crosses between clock trees, falling-edge flops stand at the head of their chain, no chain
inverts, and each chain ends on a flop that reset clears. The counts below are those of the Cochem-IEX
specification, section Clocks and modes. The run of record stitched the same, and its scan shift check moved data
through all eight chains, 4,683 flops, without a wrong or unknown bit.

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 20 20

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

Chain n runs from scan_in[n] to scan_out[n]. In shift mode test_mode and scan_en are 1, rx_clk, core_clk and reg_clk
are held at 0, and the three resets are held high. Every tree then runs on scan_clk at 40 ns. scan_in may change
only in the first 10 ns after a rising edge of scan_clk. scan_out changes after a rising edge and is valid at least
10 ns before the next one. Both budgets count from the mean arrival of scan_clk at the block's registers. A
falling-edge flop at a chain's head takes its bit half a period after scan_in changes, so chains 0 and 1 fill in one
clock fewer than their length. A full load or unload takes 746 clocks, 29.84 us.

In functional mode scan_in must be held at 0, as the functional constraints assume. scan_out then shows the last
flop of each chain and is not meant to be read.


test_mode and scan_en
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 24 40

   * - Mode
     - test_mode
     - scan_en
     - scan_clk
     - rx_clk, core_clk, reg_clk and scan_in
   * - func
     - 0
     - 0
     - held at 0
     - running, scan_in held at 0
   * - shift
     - 1
     - 1
     - 40 ns
     - held at 0, scan_in carries chain data

test_mode selects scan_clk at the root mux of each of the four trees (core_clk, reg_clk, the west rx_clk branch and
the east rx_clk branch) and passes each reset pin straight past its synchronizer, which gives the tester control of
the resets. scan_en enables each unit's clock gate (sky130_fd_sc_hd__sdlclkp) and selects the scan input of each
flop. Both are static in each mode and are not timed. Each has its own buffer tree inside the block. The chip should
hold both at 0 in mission mode from power-up and change them only with the clocks stopped, because the clock muxes
switch without synchronization and a change can shorten one pulse, of tx_clk as well. The block has no capture mode.
test_mode at 1 with scan_en at 0 is neither specified nor timed.


Register map
------------

The registers, their fields and reset values are specified in the Cochem-IEX interface, section Registers. The
handshake is in its section Register port, the transfer of the configuration to the core in its section
Configuration and status transfers, and the outcome of requests that meet in its section Requests that meet.


Timing model
------------

The hand-off holds one Liberty model of the block for each corner, written from the routed database and sign-off's
parasitics in functional mode. Each model gives the arcs at the block's pins, with the block's clock insertion
inside them. Each arc is measured from an ideal edge at its pin, without the constraints' driving cell, so the chip
adds the delay of its own driver. scan_clk carries only its insertion, taken from a shift-mode session. Ports and
their budgets are specified in the Cochem-IEX interface, section Ports, and derived in the Cochem-IEX specification,
section Timing budgets. ``make timing-model`` wrote the committed models under views/ from the present run of
record (``make gds`` at commit 6ef374e); sign-off compares them with the ones that ``make handoff`` builds.

Link timing
~~~~~~~~~~~

The link timing table gives each link's slacks, spreads and tx_clk offsets at every corner. ``make link-timing``
generated it on the layout of the present run of record (commit 6ef374e), after ``make check-link-model`` had
matched the model to the flat netlist within 0.01 ns at ss, tt and ff.

.. include:: link_timing.rst

Sign-off's timing of the present run of record (release run at commit b0ec096) passes at every corner in both
modes, the ports included. The east outputs have +0.176 ns of setup slack (tx_data[8]) and +0.264 ns of hold
slack (tx_data[2]), both at ss in functional mode, and +0.067 ns of hold slack at ff in shift mode (tx_data[1]).

The model is written at the three corners at which the block is checked.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Corner
     - Supply
     - Temperature
     - Checked at this corner
   * - ss_100C_1v60
     - 1.60 V
     - 100 C
     - setup, hold, per-lane skew
   * - tt_025C_1v80
     - 1.80 V
     - 25 C
     - power, static drop, clock-pin slew, per-lane skew
   * - ff_n40C_1v95
     - 1.95 V
     - -40 C
     - hold, per-lane skew

The model does not express the following, and the chip's constraints must supply them.

* Derates. write_timing_model leaves the derates of the constraints out of every arc, so the model holds nominal
  delays and the chip applies its own derates.
* Early delays. Each arc holds one delay, the late one.
* Clocks. The chip defines rx_clk, core_clk and reg_clk at the block's pins. The model holds no generated clock and
  gives tx_clk as an output timed from rx_clk, so the chip defines tx_clk itself as a clock generated from rx_clk
  at the tx_clk pin, divided by 1, as the functional constraints of the hand-off do.
* Exceptions. Each east lane's rising launch is paired with tx_clk's rising edge and its falling launch with the
  falling edge, by multicycle 0 for setup and -1 for hold, and the opposite-edge pairs are false paths. Without
  the false paths the opposite-edge pairs fail by about 16 ns, and without the multicycles each half is checked
  against the wrong edge.
* Relations between arcs. The specification requires the west capture delays to agree within 0.8 ns and every east
  lane to switch within 0.6 ns of tx_clk at every corner. The model gives each arc alone, and the chip's routing
  decides whether the relation still holds at the AFE and at the range processor.
* Resets and static pins. The resets are asynchronous and carry no arc that the chip must meet beyond the release
  rule of the Resets section. test_mode, scan_en and scan_in are constants of each mode.
* Shift mode. The model is of functional mode only, and the shift-mode port budgets are those of the Scan section.
* Paths inside the block, including the crossings between clocks and the SRAM paths, which only the block's own
  sign-off judges.
* The fixed latency of 1,408 rx_clk periods, which follows from the logic and holds at every core_clk phase.


SRAM timing views
-----------------

The eight macros (sky130_sram_2kbyte_1rw1r_32x512_8 and sky130_sram_1kbyte_1rw1r_32x256_8) have a Liberty view at
tt, 1.80 V, 25 C only. The flow uses that view at the slow and the fast corner alike. The constraints derate the
macros by 10% early and late, against 5% for cells and nets, and sign-off requires that 10% on every instance with
only a typical view. Every SRAM slack is therefore an estimate.

No arc at the block's pins passes through a macro. The west pins meet capture flops, the east pins leave from the
DDR stages, and the register port and scan pins reach flops only, so the timing model's arcs do not rest on the
typical view. The margin concerns the paths inside the block. The kit's cells take about 1.8 times their typical
delay at ss and about 0.66 times at ff (the clkdlybuf4s25_1 and clkbuf_1 pair in the closure pass, 0.665, 0.369 and
0.245 ns). The typical view gives the read data 0.34 to 0.53 ns after the falling clock edge. If the macros scale
like the cells, the data arrives up to 0.37 ns later at ss and up to 0.13 ns earlier at ff than the derated view
shows, and the setup times of the macro inputs grow by about 0.08 ns at ss. A path from a macro output therefore
needs at least 0.4 ns of setup slack at ss and 0.13 ns of hold slack at ff, and a path into a macro 0.1 ns of setup
slack at ss, beyond what the derated view reports. This estimate rests on the cells, not on a macro view.

The project's hold repair works to a margin of 0.1 ns, which is less than that estimate. ``make sram-margin``
(flow/sram_margin.tcl) therefore reads, for each macro in each mode, the worst slack of the paths through its
read-data pins and of the paths that end at its inputs, at ss and at ff, with the parasitics of make extraction,
and fails where a path out of a macro has less than 0.4 ns of setup slack at ss or 0.13 ns of hold slack at ff, or
a path into a macro less than 0.1 ns of setup slack at ss. On the final database of release 1.0's layout (commit
2fc4aeb; the check came after that run, and runs/closure.rst, section The run of record, names the commit it ran
from) every macro keeps those margins:

.. list-table:: Worst SRAM path slack in ns, all eight macros, make sram-margin on the run of record's layout
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Path
     - func, ss
     - func, ff
     - shift, ss
     - shift, ff
   * - Out of a macro, setup (margin 0.4 at ss)
     - +2.227 (u_hold2)
     - +4.409
     - +16.014
     - +18.166
   * - Out of a macro, hold (margin 0.13 at ff)
     - +6.795
     - +6.615 (u_polyphase)
     - +20.201
     - +20.251 (u_hold0)
   * - Into a macro, setup (margin 0.1 at ss)
     - +3.074 (u_movsum)
     - +8.995
     - +14.196 (u_hold1)
     - +17.555
   * - Into a macro, hold (not judged)
     - +0.663
     - +0.214 (u_histogram)
     - +0.663
     - +0.214

Hold out of a macro has about half a core period to spare, as the typical view's read data after the falling
clock edge (above) would give; the paths themselves were not printed. Hold into a macro is the closest figure,
+0.214 ns at ff at u_timing/u_histogram/u_macro/din0[24]. The estimate gives no margin for it, since the macros' hold times at ff are
not known from a view, and the check reports it without judging it.


Keep-outs
---------

.. list-table:: Macros, from the floorplan database of commit 7f8322d
   :header-rows: 1
   :widths: 24 10 33 33

   * - Instance
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - u_detector/u_lag_lo/u_macro
     - R0
     - 65.06, 1,019.62
     - 748.16, 1,436.16
   * - u_detector/u_lag_hi/u_macro
     - R0
     - 808.16, 1,019.62
     - 1,491.26, 1,436.16
   * - u_polyphase/u_branch/u_macro
     - MX
     - 65.06, 51.00
     - 544.84, 448.50
   * - u_detector/u_movsum/u_macro
     - MX
     - 604.84, 10.88
     - 1,084.62, 408.38
   * - u_timing/u_histogram/u_macro
     - MX
     - 1,144.62, 10.88
     - 1,624.40, 408.38
   * - u_hold2/u_macro
     - R0
     - 1,987.20, 52.66
     - 2,670.30, 469.20
   * - u_hold0/u_macro
     - R0
     - 2,760.00, 52.66
     - 3,443.10, 469.20
   * - u_hold1/u_macro
     - MX
     - 2,760.00, 611.56
     - 3,443.10, 1,028.10

The floorplan leaves 138 um for the read channel between u_hold0 and u_hold1 and 89.7 um for the gap between u_hold2 and
u_hold0, whole tiles of the global router's 6.9 um grid. It then raises u_hold1 to put its top edge on that grid as
well, so the channel measures 142.36 um between the macros. Each macro has a halo of 8 um in which no cell and no met4
strap is placed. The gaps between u_lag_lo and u_lag_hi, u_branch and u_movsum, u_movsum and u_histogram, and u_hold2
and u_hold0 carry soft placement blockages. These keep-outs are internal, and the chip sees the block as one macro.

Signals are routed on met1 to met4, and met4 and met5 carry the grid, with a met5 strap every 13.6 um over the
whole die. The abstract LEF obstructs every layer that holds a shape of the block over the whole outline, so the chip
routes around the block. A chip wire over it would couple to wires that neither the timing model nor the SPEF sees.
The margins between core and die hold only the strap ends and the pins.


Hand-off views
--------------

``make handoff`` writes the views below into build/handoff/ from the routed database, the timing models and
sign-off's parasitics, and then checks the abstract LEF against the database. It ran in full on release 1.0's
layout (commit 2fc4aeb) and on the present run of record (commit 6ef374e), and the LEF check passed on both.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - iex_top.gds
     - the complete layout, the SRAM macros included
   * - iex_top.lef
     - the abstract: outline, exact pin shapes, supply pins that hold every met4 and met5 strap, and obstructions
   * - iex_top_ss_100C_1v60.lib, iex_top_tt_025C_1v80.lib, iex_top_ff_n40C_1v95.lib
     - the timing model, one for each corner
   * - iex_top.v
     - the final netlist, every instance of the layout with its supply pins
   * - iex_top_simulation.v
     - the netlist for gate-level simulation, without fill, decap and tap cells and without antenna diodes
   * - iex_top_ss_100C_1v60.spef, iex_top_tt_025C_1v80.spef, iex_top_ff_n40C_1v95.spef
     - sign-off's extracted parasitics, one for each corner
   * - iex_func.sdc, iex_shift.sdc
     - the constraints of the functional mode and of the shift mode, written by flow/handoff_sdc.tcl from the
       project's SDCs on the final database at tt, with the reference pins of the port budgets written out, so
       that they need none of sign-off's procedures. ``make check-handoff-sdc`` times the final database at tt
       with each project SDC and with its hand-off SDC, and compares the setup and hold slack of every endpoint
       within 1 ps. The timing of other corners under the hand-off SDCs is not compared, since their reference
       pins are those chosen at tt


Open items
----------

None. Release 1.0 (tag v1.0, commit 0e44107) and the present run of record (release run at commit b0ec096) each
printed SIGNOFF PASS with nothing pending (runs/release_1.0.rst, runs/status_pending_repair.rst).
