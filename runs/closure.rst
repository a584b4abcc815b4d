Closure pass
============

This pass answers the misses of the first full pass (`first_pass.rst <first_pass.rst>`_) at their causes, on the
outline that the specification asks for, and builds the layout from the committed files alone. The run of record
is ``make gds`` in a clean checkout (a git worktree with an empty build folder), restarted from the stage whose
inputs changed at each of the commits named below. A trial run in the working tree came first, and its findings
are listed where they decided something.

Outline
-------

The first pass stood at 2.23 to 1, because the three hold-buffer macros stood in one column that fixed the core
height at 1,490 um. The routed first pass showed that neither channel of that column could be narrowed. The routed
wires across a cut at each channel mouth were counted from its DEF:

.. list-table::
   :header-rows: 1

   * - Channel of the old column (height)
     - Horizontal wires across the mouth (met1, met3)
     - Usable tracks, about
   * - South edge (48.7 um)
     - 28, 26
     - 93, 72
   * - u_hold0 to u_hold1, the read channel (73.4 um), east mouth
     - 123, 71
     - 140, 108
   * - u_hold1 to u_hold2, the write channel (73.4 um), west mouth
     - 96, 86
     - 140, 108
   * - North edge (56.4 um)
     - 9, 3
     - 108, 83

Both inner channels ran at 70 to 90% of their tracks at one mouth, so shrinking them to reach 2.5 to 1 (about
147 um for all four) would have overflowed. u_hold2 therefore moved to the east end of the south row, beside
u_hold0 and with its dout1 face toward the read channel, and the outline follows from the area alone (commit
eb63fcd). The plan's change was reviewed from the statement of work and the changed plan alone before it was
built; the findings are R20 to R27 of the review table.

.. list-table::
   :header-rows: 1

   * - Outline
     - First pass
     - This pass
   * - Core
     - 3,344.20 x 1,501.44 um
     - 3,522.68 x 1,425.28 um
   * - Aspect ratio
     - 2.23 to 1
     - 2.47 to 1
   * - Die area
     - 5.109 mm2
     - 5.112 mm2 (goal at most 5.15)
   * - Starting utilization
     - 46.0%
     - 46.0%

East ports and the forwarded clock
----------------------------------

Sign-off's report of the first pass took tx_clk's rise through the falling-edge flop of the tx_clk stage, whose xor
makes the forwarded clock non-unate. tx_clk is now the east leaf forwarded through a delay cell (clkdlybuf4s25_1),
a clkbuf_1 and an xor with one input tied low (rtl/iex_clock_forward.sv). Every arc of that path is positive
unate, so each tx_clk edge comes from the same rx_clk edge. The two cells stand in for a lane flop's
clock-to-output, measured with 6 fF of load:

.. list-table::
   :header-rows: 1

   * - ns, rise / fall
     - ss
     - tt
     - ff
   * - sdfxtp_2 (rising lane flop), clock to Q
     - 0.682 / 0.634
     - 0.346 / 0.339
     - 0.221 / 0.221
   * - sdfrtn_1 (falling lane flop), clock to Q
     - 0.737 / 0.676
     - 0.399 / 0.357
     - 0.271 / 0.244
   * - clkdlybuf4s25_1 alone
     - 0.520 / 0.515
     - 0.292 / 0.294
     - 0.194 / 0.205
   * - clkdlybuf4s25_1 and clkbuf_1
     - 0.665 / 0.655
     - 0.369 / 0.367
     - 0.245 / 0.251

The delay cell alone left tx_clk ahead of the lanes by 0.11 to 0.28 ns at ss (review finding R20), so the
clkbuf_1 was added. The lanes keep their DDR stage and are cleared by clear_n directly, since tx_clk no longer
stops. The interface specification, the bench's tx_clk checks and the east-pairing proof follow the change.

The trial run showed two flow faults on the way. The floorplan's timing repair removed the delay cell and the
buffer as buffers (``rx_clk_stages/X -> u_tx/u_clk_out/u_out_xor/X`` in the path report), which left the east
outputs at -0.51 ns at ss. The floorplan now keeps both cells from repair, and flow/supplies.tcl connects their
supplies, which global_connect skips on such cells (the placement check caught it). In shift mode the hold repair
put a delay cell on tx_clk's output, whose budget against scan_clk's mean arrival was 0.00 ns at ff. Timing the
lanes against a generated tx_clk in shift mode was tried (commits a2eb53b and e2a3ca5) and returned to the scan_clk
budget (commit 88319c3), since the window against the pin can be stated only in the specification's limits. The
shift-mode repair leaves the east stages and the nets from each xor to its pin alone.

Gate-level shift run
--------------------

The first pass's gate-level run test=shift,seed=9 failed on the final netlist only. Shifting loads chain data into
every scan flop, and the tx_clk stage's falling flop (flop 19 of chain 1) ended shift mode holding 1 with its
rising flop at 0, so tx_clk stood high with both clocks low. The first rx_clk rise then made no tx_clk edge and the
next fall lowered tx_clk, which the bench read as a fall without a rise. The synthesized netlist has no chains and
ends shift mode with tx_clk low. Over seeds 1 to 40 on the old final netlist, 16 failed, each with the two flops
unequal at the end of shift mode. The cause was the bench's expectation, not the netlist: the specification lets
shifting leave every flop in an arbitrary state and leaves the block only through a reset.

The forwarded tx_clk has no flops, so this failure cannot recur. The lane stages and their clear synchronizer still
hold chain data after shift mode, so the bench no longer judges the lanes between the end of test mode and the
third rising edge after the reset's release, as the interface's Test mode section allows. A stand-in for chain
state, written into the RTL at the end of shift mode, failed the old rule in 120 of 160 runs and passes the new one,
while lanes that never clear still fail.

Static nets and SRAM outputs
----------------------------

test_mode and scan_en get H-trees of buf_8 built by flow/clock_tree.tcl (22 test_mode sinks on 12 leaf buffers;
4,914 scan enables on 464 leaf buffers, in place of 449 buffers of earlier repair), and each scan_in pin a buffered
route to its chain's head. In the trial, taps of 1,000 um for test_mode left 0.94 ns of slew on its tap nets at
tt, and scan_in[0] slewed at 1.07 ns into the head of chain 0. Each of the 352 loaded SRAM output pins drives a
buf_2 beside it.

Clock trees
-----------

The wider core lengthened the H-tree. With taps of 700 um it took four levels, and core_clk insertion reached
3.62 ns at ss after the tree (placement parasitics). With taps of 900 um it took three, but one tap net then fed 33
group buffers and took 0.65 ns, leaving 3.54 ns. Groups of eight loads per tap buffer brought it to 3.381 ns, with
0.438 ns of skew. The east-branch clusters are limited to 60 um and 16 sinks.

Shift-mode hold
---------------

Hold is repaired in functional mode at ff and then in shift mode at ss and ff (flow/hold.tcl). The trial read the
constraints before telling them that the tree was built, so the port budgets counted from ideal clocks. The shift
repair then saw 4.5 ns hold misses from scan_in and rx_data into their first flops and put delay cells on the west
capture paths, which broke functional setup there by 1.96 ns. With the budgets taken from the built tree, the run
of record inserted 3 hold buffers in functional mode and 104 in shift mode.

Global routing
--------------

The run of record (commit e2a3ca5 for routing; placement from eb63fcd, the tree from a2eb53b, whose changes to the
earlier stages' inputs are nil) stopped in global routing with congestion::

    met1            604188        131041           21.69%             2 /  0 / 47
    met2            638537        110488           17.30%             0 /  1 / 22
    met3            616809         53144            8.62%             4 /  1 / 49
    met4            347354         13387            3.85%             1 /  1 / 15
    Total          2206888        308060           13.96%             7 /  3 / 133
    [ERROR GRT-0116] Global routing finished with congestion.

Usage was 14% overall, and the overflows lie around the hold buffer, at x 2,760 to 3,443 um and y 420 to 518 um:
along the top faces of u_hold0 and u_hold2 and in the read channel. The congestion report names the write data
(hold_din0), cells of u_excision, u_tx's read path and the buffered dout1 nets together in those tiles. The placer put
excision logic into the read channel and the gap between the two south macros, so the write data of u_hold1 and the
read data share the channel.

The overflow tiles themselves lay at the west mouth of the read channel and the top of the gap (x 2,746 to 2,830
um, y 414 to 560 um), 113 of 133 at u_hold0's and u_hold1's west corners. There u_hold2's 32 dout1 wires turn east,
and u_hold0's port 0 control (its west face, y 93 to 237 um) and u_hold2's port 1 address (its east face) turn
into the gap. The read channel is now 138 um (20 tiles) and the gap 89.7 um (13 tiles), and the side edges of the
hold-buffer macros lie on the tile grid (commit 7f8322d). The column does not set the core height, so the outline
is unchanged.

A second stop came from the shift-mode hold repair. It put a dlygate4sd3_1 between two placement buffers on
tx_data[10]'s path, on a net that the repair was not told to keep, and the east stages then found no output xor
behind the port buffer. The shift repair now keeps every net from a stage's xor to its pin, and the east stages
take delay cells for buffers (commit bc2ada6). With both, global routing finished without overflow::

    met1            605837        130282           21.50%             0 /  0 /  0
    met2            638886        105120           16.45%             0 /  0 /  0
    met3            617755         50234            8.13%             0 /  0 /  0
    met4            347710         13208            3.80%             0 /  0 /  0
    Total          2210188        298844           13.52%             0 /  0 /  0

East branch in shift mode
-------------------------

At the clock tree stage of the routed run (commit bc2ada6), eight east lanes missed their shift-mode hold budget
at ff by up to 0.043 ns (tx_data[0], placement parasitics). In shift mode the east branch reached its flops 0.81 ns
(ss) and 0.44 ns (ff) before the mean arrival of scan_clk, and the nets from each stage's xor to its pin must stay
as they are for the functional window against tx_clk. flow/clock_tree.tcl now puts a clkdlybuf4s25_1 at the east
mux's scan_clk pin (commit ac012bb), which moves the branch in shift mode alone. After it, shift-mode hold repair
closed at +0.10 ns. In sign-off the worst output hold in shift mode is +0.484 ns at ss and +0.121 ns at ff, on
reg_rdata[16], with every east lane above it. Sign-off of
the routed database of commit bc2ada6, without the delay cell, had found the lanes at +0.044 ns at ff with
extracted parasitics, so the miss after the tree came from placement parasitics. The delay stays as margin.

The first run of record
-----------------------

The first run of record was make in a clean git worktree, flow stages from commit ac012bb (the tree, hold and routing; the
placement inputs are those of commit 7f8322d) and the ECO and finish stages from commit 4551ae4. Detailed routing
took 55 minutes and ended with no violations. The ECO stage (flow/eco.tcl) renamed the nets of the three macro clock
buffers, which flow/cts.tcl names after the buffer. An earlier sign-off run on the routed database of commit bc2ada6
found that clash: Yosys could not read the final netlist, which stopped the rtl, structure, equiv, crossings, power,
ir and gatesim checks.

``signoff run signoff/iex.toml`` on that database printed SIGNOFF FAIL. gatesim, routing and slack failed only on
their pending rows, which the run showed to be cleared, and record on the figures of the first pass. clocks and
electrical stayed open:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - design, size, structure, rtl, equiv, crossings, constrained, sdc, exceptions
     - pass
   * - bench, coverage, mutants
     - pass
   * - gatesim
     - 22 of 23 items pass; the failing item is the pending row, now removed
   * - slack
     - every mode and corner passes; worst setup +1.506 ns at ss (func), output setup +0.257 ns at ss (tx_data[4]),
       hold +0.141 ns at ff (func), +0.089 ns at ff (shift), output hold +0.108 ns at ss (tx_data[0])
   * - clocks
     - 8 of 4,683 clock pins at 220 ps of slew at tt, against 150 ps; port skew passes at every corner in both modes
   * - electrical
     - slew over 0.5 ns on 582 pins at ss, 74 at tt and 8 at ff (worst 1.349 ns at ss); capacitance and fanout pass
   * - routing, antenna, drc, lvs
     - pass: no open, short or rule violation, no antenna violation, 236 KLayout rules clean, LVS clean with the
       SRAMs as black boxes
   * - power, ir, grid
     - 135.2 mW at tt on the workload; static drop 0.313% on VDD (5.64 mV) and 0.289% on VSS (5.20 mV)
   * - placement, parasitics, corners, macros, goals
     - pass; die 5.112 mm2 against the goal of 5.15 mm2

The project's checks on the same database (make checks, with sign-off's parasitics):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - clock-report
     - core_clk skew 0.434 ns, insertion 3.232 ns at ss; 0.253 and 1.785 ns at tt; 0.175 and 1.191 ns at ff.
       rx_clk at the capture flops skew 0.322 ns, insertion 1.279 ns at ss
   * - lane-skew
     - west spread at most 0.379 ns over both edges (ss); east lanes +0.293 to -0.442 ns from tx_clk at ss,
       +0.151 to -0.258 ns at tt, +0.087 to -0.171 ns at ff (`lane_skew.rst <lane_skew.rst>`_)
   * - utilization
     - 46.0% at the start, 48.6% final, 59,118 standard cells, aspect 2.47 to 1
   * - scan-shift
     - 8 chains, 4,683 elements, no wrong or unknown bit
   * - reset-fourstate
     - no unknown output after reset
   * - gate-latency
     - every word 1,408 rx_clk periods after its sample at eight phases at ss and ff, with write-pointer changes
       inside the synchronizer's window at every phase (`gate_latency.rst <gate_latency.rst>`_). It ran with
       tests/gate_latency.py of commit 9672277, which leaves out the antenna diodes' wire delays; the script of
       commit 4551ae4 stopped on them.

All six project checks pass.

Worst paths
-----------

The five worst setup paths at ss and hold paths at ff, functional mode, from sign-off's timing of the first run of
record (commit 4551ae4); those of the run of record follow its own section:

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - Check
     - Slack (ns)
     - Endpoint
     - Startpoint
   * - setup, ss
     - +1.506
     - u_detector/rotate_sum[10]
     - u_detector/rotate_first_negative
   * - setup, ss
     - +1.543
     - u_detector/rotate_sum[11]
     - u_detector/rotate_first_negative
   * - setup, ss
     - +1.594
     - u_detector/rotate_sum[14]
     - u_detector/rotate_first_negative
   * - setup, ss
     - +1.732
     - u_detector/rotate_sum[9]
     - u_detector/rotate_first_negative
   * - setup, ss
     - +1.775
     - u_detector/rotate_sum[8]
     - u_detector/rotate_first_negative
   * - hold, ff
     - +0.141
     - u_fft/stage[1].delay_word[1][56]
     - u_fft/stage[1].delay_word[1][40]
   * - hold, ff
     - +0.142
     - u_excision/read_word[25] (scan input)
     - u_excision/fill[116]
   * - hold, ff
     - +0.144
     - u_fft/stage[1].delay_word[1][34]
     - u_fft/stage[1].delay_word[1][18]
   * - hold, ff
     - +0.145
     - u_fft/stage[1].delay_word[0][33]
     - u_fft/stage[1].delay_word[0][17]
   * - hold, ff
     - +0.146
     - u_fft/stage[1].delay_word[1][1]
     - u_fft/stage[1].delay_word[0][49]

In shift mode the worst hold is +0.089 ns at ff (u_regs/snapshot[77] to u_regs/threshold[22]) and +0.448 ns at ss.

Slew and the ECO
----------------

The slew misses lie on the coefficient ROMs' decode gates (nor2_1 driving seven loads within 50 um, 1.349 ns at ss),
the scan_clk port buffer's four routes and the group enables of the clock gates. They are visible at the clock tree
stage with placement parasitics: 544 pins over at ss. repair_design, run on that database at ss alone, took 19 of
them for violations. The clock-pin slew lies on u_tx's capture flops, which the level-4 buffer
clkbuf_4_4_0_rx_clk_east_leaf_1 drives from 300 to 480 um away.

An ECO on the routed database was tried first: extraction with the sky130 max rules, the drivers of slow nets raised
one drive strength at a time (75 raised, 582 pins down to 284), far clock sinks split onto buffers of their own,
legalization, and incremental detailed routing. detailed_route stopped on DRT-1010 (non-orthogonal wire) on nets the
ECO had not changed, so no routed ECO database came of it. A later trial on the first pass's database traced this to
extraction in the same session, which rewrites the stored wires. With extraction in a session of its own, detailed
routing kept the existing wires and routed only the changed nets, in about 22 minutes per call, since it redoes pin
access for the whole design. That ECO is not part of the flow. The fix moved before routing instead, as a stage after the clock tree (flow/slew.tcl and flow/clock_split.tcl, commit 1db846b):
repair_design at ss with a 30% margin, then the drivers that it leaves raised, then the east branch's far sink
groups split (16 groups). At the clock tree stage it leaves 7 pins over at ss, against 544. That database has not
been routed or signed off, so the run of record keeps the misses above.

Second closure run
------------------

The second run is ``make gds`` in a clean checkout on a new machine, with an empty build folder, from the placement
of commit 6390a3b (its placement inputs are those of commit 7f8322d), with the slew stage, hold and routing of
commit cd4a010, then the ECO and finish stages of that commit. It was followed by a full sign-off. A slew ECO on
that routed database (commit 3f23233) is the run after it.

Slew after the clock tree. flow/slew.tcl left 7 pins over at the tree stage because its drive rule, at most four
times a cell's own strength, never raised an _0 cell: the ROMs' worst gate is an o21ai_0. The rule now takes _0
cells to _2 (flow/slew_repair.tcl, commit 1384f67), and the scan_clk net to the four clock muxes gets a clkbuf_8 at
the midpoint of each branch (flow/scan_clk_split.tcl), which was 0.60 ns at the far ends at ss. The stage then left
no pin over at ss with placement parasitics, from 544.

Slew at global route. On the global routes of the first try (commit 6390a3b) about 100 pins were over at ss: the
diodes of antenna repair loaded a scan-in net (24 diodes) and SRAM input nets, and the ROM gates were still weak.
flow/antenna.tcl now repairs slew on the global routes before it repairs antennas, with a 30% margin for the
diodes. Two faults of the tools decided the order:

- repair_design after repair_antennas in one session stops on EST-0104 (inconsistent parasitics state). Two trial
  sessions from the clock tree database stopped there too, and in the flow the first try of the stage stopped on
  it (commit 1384f67).
- The stock global-route stage repairs antennas before the POST_GLOBAL_ROUTE_TCL hook, so the hook's repair_design
  still followed repair_antennas. MAX_REPAIR_ANTENNAS_ITER_GRT is now empty, and the hook does both (commit
  cd4a010).

The stage then reported 31 pins over before its repair; repair_design inserted 177 buffers in 191 nets and six
drivers went up. Antenna repair afterwards inserted 1,861 diodes over five rounds, and 58 pins were over again, all
of them on one SRAM address net into u_hold0 (u_hold0/net18876, a buf_6 driving 416 um to addr0[3] with 55
diodes). Global routing had no overflow. Detailed routing ended with 0 violations after 74 minutes, with 1 antenna
violation left after five rounds of the flow's repair (u_hold0/net18797 on met2).

Sign-off of that database (``signoff run signoff/iex.toml -j 6`` in a clean checkout) printed SIGNOFF FAIL:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - slack
     - setup passes at every corner: +0.250 ns at ss (func), +5.747 ns at ss (shift). Hold fails at tt and ff in
       both modes on 2 endpoints: -0.136 ns at ff, u_rx/rise_data[11] to u_rx/wr_word[23], through two wire
       buffers of the global-route slew repair on a path that hold repair had padded; +0.036 ns at ss
   * - electrical
     - slew over 0.5 ns on 97 pins at ss in both modes (582 in the run of record): u_hold0/u_macro/addr0[3] at
       0.676 ns, and the diodes of that net and of the scan-in net at 0.554 ns
   * - clocks
     - clock-pin slew passes, 144.5 ps at tt against 150 ps (220 ps in the run of record). Port skew fails in shift
       mode at ss: u_tx/capture_slot[9], which starts scan chain 1 from scan_in[1], is 1.510 ns from the mean
       scan_clk arrival against 1.2 ns. The split of the east leaf's far groups puts a clkbuf_8 in front of it
   * - antenna
     - u_hold0/net18797 breaks the rule on met2 at u_hold0/place18798/A (ratio 1,390 against 400)
   * - record
     - cell area 462,720 um2 against the recorded 445,290 um2, and the count of excepted endpoints
   * - every other check
     - passes: design, size, structure, bench, crossings, placement, parasitics, corners, grid, constrained,
       exceptions, sdc, routing, coverage, power (136.5 mW), equiv, macros, ir (0.315%, 5.66 mV), gatesim, rtl,
       mutants, lvs, drc and goals (die 5.112 mm2)

The port skew of u_tx/capture_slot is answered by a [[timing.offset]] entry in signoff/iex.toml with its reason,
like the east launch flops, since it hangs on the same east leaf. That entry has not yet been through a sign-off
run.

The slew ECO
------------

flow/eco_slew.tcl (make eco, commit 3f23233) works on the renamed routed database in sessions of their own:
extraction at ss (maximum RC) and at ff (minimum RC), slew repair at ss, hold repair at ff in functional mode, then
in shift mode, and routing of the changed nets. On the database above:

- extraction at ss found 97 pins over, as sign-off did;
- repair_design and the raised drivers, then three long nets cut into pieces of at most 250 um by buf_8 chains
  (the scan-in net, 522 um to 28 loads; u_hold2/net21802, 534 um to 12 loads; the antenna net u_hold0/net18797,
  492 um) left no pin over, with the changed nets estimated from placement; 30 cells were added, resized or moved;
- hold in functional mode went from -0.134 to +0.140 ns at ff with one cell, and shift mode needed none (+0.081 ns);
- the router routed 56 nets in 27 minutes with one round of antenna repair, and ended with 0 violations and 0
  antenna violations.

Sign-off's extraction of that database (make extraction) then failed: 36 of the 82 clock nets that carry the
tree's non-default rule had no or partial parasitics. Their wires were rerouted by the ECO's detailed routing (one
grew from 831 to 880 um), and in the SPEF of core_clk_tap_1_4_0_1 the resistor network falls into four pieces
that do not reach the driver. The clock step of the ECO (commit 549e197) takes the rule off all 82 nets, removes
their wires, routes globally again and routes them in detailed routing, at 12 threads. It ended with 0 routing
and 0 antenna violations after one round of antenna repair, and sign-off's extraction of its database passed at
all three corners. Its padding check before the fill names one cell beside a conb_1
(u_timing/u_histogram/u_macro_143), which is left to sign-off's DRC. The step ran as a session of its own on the
ECO's routed database, with the script that the commit holds apart from its messages; its log is kept as
5_5_eco_slew_clock.log. A first attempt of the same session stopped on that padding check after the fill, before
writing its database, and the check now comes before the fill.

The ECO stages were later rebuilt by make alone. In a worktree of commit d4b541b, with a copy of the run of record's
build up to 5_4_eco.odb and the tracked files dated before it, ``make
build/flow/results/sky130hd/iex/base/5_6_eco_split.odb`` ran the whole slew stage (extraction, repair, hold in both
modes, routing and the clock step at 12 threads) and the route-following cuts, in 62 minutes. Its
5_5_eco_slew_routed.odb, 5_5_eco_slew.odb and 5_6_eco_split.odb are byte for byte equal to the run of record's
(cmp), so the clock step's database is the one that make writes. The finish stage was not rerun there.

The second run of record
------------------------

The second run of record was the second closure run's layout after the slew ECO: the flow stages of commit cd4a010 in a
clean checkout, then the ECO stages of commits 3f23233 (extraction, slew and hold repair, routing of the changed
nets) and 549e197 (the clock step), then the finish stage. ``signoff run signoff/iex.toml --record -j 7`` ran on it
in a clean checkout at commit 549e197, and ``make checks`` after it, with sign-off's parasitics.

Its sign-off left one real miss, electrical: slew over 0.5 ns on 5 pins at ss in both modes, where the ECO's pieces
were estimated from placement. scan_in_7_route_2_1_split_2/A reads 0.632 ns and split_1/X 0.502 ns on the cut
scan-in net, u_hold2/u_macro/din0[28] 0.558 ns, din0[23] 0.507 ns and u_hold0/place18798/A 0.526 ns. tt and ff
pass, and capacitance and fanout pass. antenna, slack and clocks failed only on the pending rows of the run
before, which this run cleared and which are removed.

``signoff run signoff/iex.toml --record`` printed SIGNOFF FAIL: antenna, slack and clocks failed only on the
pending rows, and electrical stayed open. runs/signoff.csv came from this run until the run of record below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - slack
     - every mode and corner passes; worst register setup +1.407 ns at ss (func, u_detector/rotate_sum[10]),
       output setup +0.250 ns at ss (tx_data[4]), hold +0.141 ns at ff (func), +0.080 ns at ff (shift), output
       hold +0.096 ns at ss (tx_data[0])
   * - electrical
     - slew over 0.5 ns on 5 pins at ss in both modes (worst 0.632 ns); tt and ff pass; capacitance and fanout pass
   * - clocks
     - pass: clock-pin slew 144.5 ps at tt against 150 ps; port skew within its limits at every corner in both
       modes, with u_tx/capture_slot under [[timing.offset]]
   * - antenna, routing, drc, lvs
     - pass: no antenna violation, no open, short or rule violation, KLayout DRC clean, LVS clean with the SRAMs as
       black boxes
   * - power, ir, grid
     - 136.5 mW at tt on the workload; static drop 0.315% (5.67 mV)
   * - design, size, structure, bench, crossings, coverage, mutants, gatesim, equiv, rtl, constrained, sdc,
       exceptions, corners, parasitics, placement, macros, goals
     - pass; die 5.112 mm2 against the goal of 5.15 mm2; 463,078 um2 of standard cells

Worst paths of the second run of record, functional mode, from its sign-off (register paths; the east outputs and the
reset release paths are in the table above):

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - Check
     - Slack (ns)
     - Endpoint
     - Startpoint
   * - setup, ss
     - +1.407
     - u_detector/rotate_sum[10]
     - u_detector/rotate_first_negative
   * - setup, ss
     - +1.506
     - u_detector/rotate_sum[14]
     - u_detector/rotate_first_negative
   * - setup, ss
     - +1.551
     - u_detector/rotate_sum[9]
     - u_detector/rotate_first_negative
   * - setup, ss
     - +1.573
     - u_detector/rotate_sum[8]
     - u_detector/rotate_first_negative
   * - setup, ss
     - +1.589
     - u_detector/rotate_sum[11]
     - u_detector/rotate_first_negative
   * - hold, ff
     - +0.141
     - u_tx/capture_valid (scan input)
     - u_tx/capture_slot[2]
   * - hold, ff
     - +0.143
     - u_fft/stage[1].delay_word[1][56]
     - u_fft/stage[1].delay_word[1][40]
   * - hold, ff
     - +0.146
     - u_excision/read_word[25] (scan input)
     - u_excision/fill[116]
   * - hold, ff
     - +0.147
     - u_polyphase/partial_q[58]
     - u_polyphase/partial_q[85]
   * - hold, ff
     - +0.147
     - u_fft/stage[1].delay_word[1][34]
     - u_fft/stage[1].delay_word[1][18]

In shift mode the worst hold is +0.080 ns at ff (u_regs/snapshot[3] to u_regs/lock_count[3]).

The project's checks on the same database (make checks, with sign-off's parasitics):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - clock-report
     - core_clk skew 0.431 ns, insertion 3.238 ns at ss; 0.253 and 1.787 ns at tt; 0.171 and 1.191 ns at ff.
       rx_clk at the capture flops skew 0.322 ns, insertion 1.279 ns at ss
   * - lane-skew
     - west spread at most 0.378 ns over both edges (ss); east lanes +0.300 to -0.454 ns from tx_clk at ss,
       +0.152 to -0.264 ns at tt, +0.087 to -0.174 ns at ff (`lane_skew.rst <lane_skew.rst>`_)
   * - utilization
     - 46.0% at the start, 49.0% final, aspect 2.47 to 1
   * - scan-shift
     - pass
   * - reset-fourstate
     - pass
   * - gate-latency
     - every word 1,408 rx_clk periods after its sample at eight phases at ss and ff, 16 simulations, with
       write-pointer changes inside the synchronizer's window (`gate_latency.rst <gate_latency.rst>`_)

All six project checks pass.

The route-following cuts
------------------------

The five pins that the second run of record left over the limit lie on three nets, each from a cell north of a
south-row SRAM to an SRAM data pin or to a cell in the strip under the macro. The straight-line cut of the slew
ECO had put its buffers where the line crosses the macro, and legalization moved them to the macro's north and
south edges. The piece between them then ran around the macro through the channel beside it. With sign-off's
parasitics at ss:

- scan_in_7_route_2_1_piece_1, from scan_in_7_route_2_1_split_1 at (2385, 39) to split_2 at (2380, 483), across
  u_hold2 (x 1,987 to 2,670 um, y 53 to 469 um), ran 566 um on met1 and 464 um on met2 through the channel at
  x = 2,673 um, with 0.195 pF of wire: 0.632 ns at split_2/A;
- u_hold0/net18797_piece_1, across u_hold0 from (2966, 480) to place18798 at (2961, 42), ran 441 um on met2 and
  421 um on met1 (0.172 pF): 0.526 ns;
- net22010, from wire22012 (buf_16) at (2609, 480) down the channel between u_hold2 and u_hold0 and 410 um west
  along the strip to u_hold2/u_macro/din0[28] at (2266, 53), about 930 um with 26 antenna diodes: 0.558 ns; and
  u_hold2/net21790 on the same route to din0[23]: 0.507 ns.

flow/eco_split.tcl (make eco, commit f843e06) reads each routed wire as a graph: a node at every point of its
paths, joined by the segments, with T junctions cut and the paths that the router joins through a cell's pin (a
diode's) joined as well. For each net with a pin over 0.47 ns at ss on its own extraction (OpenRCX, maximum RC),
whose loads lie within 60 um of their centroid and whose routed path to them is longer than 300 um, it places
buf_8 cuts on that path every 400 um or less, moved along the path out of any macro, and moves the loads to the
last piece. The drivers of the other nets go up one strength. Its first trial on the second run of record's
database cut none of the three nets: a halo of 5 um around the macros held every point of their paths, which run
within a micron of the macro edges, and a net whose paths the router joined through a diode's pin read as two
pieces. With the halo taken off and pins joining paths, the stage of the commit found 34 pins over 0.47 ns, cut
11 nets into 2 or 3 pieces (the three above among them, the scan-in net at (2670.5, 104.4) and (2672.8, 449.4)
in the channel), raised 4 drivers, and moved cells at most 11.1 um in legalization; 29 cells were added, resized
or moved. Detailed routing of the 51 changed nets took 1,098 s with one round of antenna repair and ended with 0
routing and 0 antenna violations.

The run of record
-----------------

The run of record is the layout of the second run of record after the route-following cuts: the flow stages of
commit cd4a010 in a clean checkout, the ECO stages of commits 3f23233, 549e197 and f843e06, then the finish stage.
``signoff run signoff/iex.toml --record -j 7`` ran on it in a clean checkout at commit 2fc4aeb (49 min), and
``make checks`` after it, with the parasitics of a sign-off extraction of the same database (``make extraction``).

Sign-off printed SIGNOFF FAIL for one reason: the pending row of electrical found nothing left to fail. No pin
is over 0.5 ns at any corner in either mode; the worst is u_hold2/u_macro/addr1[5] at 0.463 ns at ss. The row is
removed, and signoff/pending with it. runs/signoff.csv comes from this run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - slack
     - every mode and corner passes; worst register setup +1.407 ns at ss (func, u_detector/rotate_sum[10]),
       output setup +0.250 ns at ss (tx_data[4]), hold +0.140 ns at ff (func), +0.080 ns at ff (shift), output
       hold +0.096 ns at ss (tx_data[0]), removal +0.149 ns at ff (u_regs/cfg_ack)
   * - electrical
     - passes apart from the pending row: slew at most 0.463 ns at ss, 0.292 ns at tt, 0.204 ns at ff;
       capacitance at most 12.42 fF against 27.56 fF; fanout passes
   * - clocks
     - pass: clock-pin slew 144.5 ps at tt against 150 ps; port skew within its limits at every corner in both
       modes (scan_clk 0.957 ns at ss against 1.2 ns)
   * - antenna, routing, drc, lvs
     - pass: no antenna violation, 0 router violations, KLayout DRC clean (2,949 s), LVS clean with the SRAMs as
       black boxes
   * - power, ir, grid
     - 136.6 mW at tt on the workload; static drop 0.315% (5.67 mV) on VDD, 0.291% (5.23 mV) on VSS
   * - design, size, structure, bench, crossings, coverage, mutants, gatesim, equiv, rtl, constrained, sdc,
       exceptions, corners, parasitics, placement, macros, goals
     - pass; die 5.112 mm2 against the goal of 5.15 mm2; 463,381 um2 of standard cells, 59,632 placed cells

Worst paths of the run of record, functional mode, from its sign-off's reports (register paths; the east
outputs and the reset release paths are in the table above; the reports list the worst paths of each group):

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - Check
     - Slack (ns)
     - Endpoint
     - Startpoint
   * - setup, ss
     - +1.407
     - u_detector/rotate_sum[10]
     - u_detector/rotate_first_negative
   * - setup, ss
     - +1.506
     - u_detector/rotate_sum[14]
     - u_detector/rotate_first_negative
   * - setup, ss
     - +1.551
     - u_detector/rotate_sum[9]
     - u_detector/rotate_first_negative
   * - setup, ss
     - +1.573
     - u_detector/rotate_sum[8]
     - u_detector/rotate_first_negative
   * - setup, ss
     - +1.589
     - u_detector/rotate_sum[11]
     - u_detector/rotate_first_negative
   * - hold, ff
     - +0.140
     - u_tx/capture_valid (scan input)
     - u_tx/capture_slot[2]
   * - hold, ff
     - +0.143
     - u_fft/stage[1].delay_word[1][56]
     - u_fft/stage[1].delay_word[1][40]
   * - hold, ff
     - +0.143
     - u_tx/out_q[4]
     - u_tx/read_word_2[21]
   * - hold, ff
     - +0.146
     - u_excision/read_word[25] (scan input)
     - u_excision/fill[116]
   * - hold, ff
     - +0.146
     - u_tx/read_word_1[24]
     - u_tx/read_word_1[25]

In shift mode the worst hold is +0.080 ns at ff (u_regs/snapshot[3] to u_regs/lock_count[3]).

The project's checks on the same database (make checks, with the parasitics of make extraction):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - clock-report
     - core_clk skew 0.431 ns, insertion 3.238 ns at ss; 0.253 and 1.787 ns at tt; 0.171 and 1.191 ns at ff.
       rx_clk at the capture flops skew 0.322 ns, insertion 1.279 ns at ss; 0.200 and 0.714 ns at tt; 0.116 and
       0.462 ns at ff
   * - lane-skew
     - west spread at most 0.378 ns over both edges (ss); east lanes +0.300 to -0.454 ns from tx_clk at ss,
       +0.152 to -0.264 ns at tt, +0.087 to -0.174 ns at ff (`lane_skew.rst <lane_skew.rst>`_); tx_clk rises 4.813
       to 5.337 ns after rx_clk at ss
   * - utilization
     - 46.0% at the start, 49.0% final, aspect 2.47 to 1
   * - scan-shift
     - pass
   * - reset-fourstate
     - pass
   * - check-handoff-sdc
     - the hand-off SDCs time the database at tt exactly as the project's SDCs do: 20,920 pins in func mode and
       20,921 in shift mode, largest difference 0.0000 ns (run from a worktree of commit 2fc4aeb with the check's
       files of commit 62f9554, since the check came after the sign-off run)
   * - sram-margin
     - every SRAM path keeps the margins that the typical-only views call for, in both modes: out of a macro
       +2.227 ns setup at ss (u_hold2) and +6.615 ns hold at ff (u_polyphase) in func mode, +20.251 ns hold at ff
       in shift mode; into a macro +3.074 ns setup at ss (u_movsum); hold into a macro, not judged, +0.214 ns at
       ff (u_histogram); run at commit 1540563, which added the check (doc/integration.rst, section SRAM timing
       views)
   * - gate-latency
     - every word 1,408 rx_clk periods after its sample at eight phases at ss and ff, 16 simulations, with
       write-pointer changes inside the synchronizer's window (`gate_latency.rst <gate_latency.rst>`_); 74 min for
       make checks at JOBS=4, most of it here

make link-timing then matched the timing model to the flat netlist within 0.01 ns at ss, tt and ff and wrote the
link timing table of the integration notes. On the same layout the planted-fault targets of the hand-off checks
each failed as they must: check-lef-fault (a shifted pin, a missing ground pin, another outline, an unread
statement), check-link-model-fault, check-run-tables-fault and check-handoff-sdc-fault. The first two and
check-handoff-sdc-fault ran from a worktree of commit 2fc4aeb with the files of commit 62f9554, the third from the
worktree of the sign-off run.

After the release run, ``make checks PARASITICS=build/signoff/extraction/parasitics JOBS=4`` ran again on the same
build from a worktree of commit 1540563, with all eight checks in the list, check-handoff-sdc and sram-margin among
them. All eight passed, with the figures above. It took about 100 minutes, beside the release run and the mutant
proofs. ``make sram-margin-fault`` (2.5 ns of setup uncertainty on core_clk) failed on u_hold2's read path as it
must.

Mutant miters
-------------

Four mutants of sign-off's draw survive the bench and were argued to change no output. Each now has a miter in
tests/formal/. The miter holds the RTL against a copy with exactly that mutant. The target mutant-rtl writes the copy
from the RTL with sed and checks the changed lines. The mutated copy then takes the place of the original module
in the miter. `make check-mutant-proofs` runs the four proofs, and any counterexample, undecided proof or time-out
fails it. `make check-mutant-proofs-fault` runs each miter once with a planted fault, and each must fail on a
counterexample.

Every miter runs under sby with multiclock on. The clocks, resets, test_mode and data inputs are free at every
solver step, and both copies start from zeros, as sign-off's own proofs do. Logic that the mutant cannot reach is
shared between the copies, wired as in iex_top. The SRAM macros are cut points. Their read data are free and equal
in both copies, and the miter asserts that both copies send equal requests. A FIFO flag that no mutated signal
reaches is a free input. The results below come from commit e2a3ca5 with a clean rtl/.

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 24 12 12

   * - Mutant
     - Miter
     - Compared
     - Assumptions
     - Result (sby)
     - Planted fault
   * - 16 (17 in the fresh draw), S of u_rx_east_mux stuck at 0
     - miter_east_root.sv: two whole iex_top, abc pdr
     - the east root clock rx_clk_east, which every east sink hangs on
     - none
     - proved, 3 s
     - S stuck at 1, fails at step 0
   * - 24 (25 in the fresh draw), u_detector.lag_second_middle never reset
     - miter_detector_reset.sv: two iex_cp_detector behind the shared core root, stream reset synchronizer,
       sequencer and clock gate, smtbmc with yices, 3-step induction
     - out_valid, out_metric, out_index, out_sweep, and the requests to u_lag_lo, u_lag_hi and u_movsum
     - test_mode falls only while rx_rst_n and core_rst_n are low (the Cochem-IEX interface, section Test mode).
       The stream reset's source stays low over two rising edges of the core root (the specification, section
       Resets and stream restart, at least 130.2 ns, against periods of 12.5 ns and 40 ns in section Clocks and
       modes).
     - proved, 683 s
     - the detector's tags hold through a stream reset, fails at step 3
   * - 96, the test_mode select of u_rx_east_rst_sync inverted
     - miter_east_reset.sv: two east reset synchronizers and two iex_tx behind the shared roots, west receiver,
       west synchronizers and clear synchronizer, abc pdr
     - tx_clk, tx_data, tx_frame, and the read requests to the hold buffer
     - test_mode falls only while rx_rst_n and core_rst_n are low (the Cochem-IEX interface, section Test mode)
     - proved, 5 s
     - the east read pipeline never reset in func mode, fails on tx_frame at step 46
   * - 107, u_core_seen_rst_sync.meta never reset
     - miter_core_seen.sv: two core-seen synchronizers and two iex_rx behind the shared west root and the other
       two west synchronizers, abc pdr
     - wr_valid, wr_word, rd_slot, rd_valid, rd_first
     - test_mode falls only while rx_rst_n and core_rst_n are low (the Cochem-IEX interface, section Test mode)
     - proved, 19 s
     - the assumption left out, fails at step 5

`make check-mutant-proofs` took 11 min 53 s and `make check-mutant-proofs-fault` 18 s at commit e2a3ca5. With the
three miters below added (commit d4b541b), the seven proofs took 29 minutes and the faults 29 s, while make checks
ran beside them. The detector's induction took 28 minutes of that, and the same induction from the files of commit
1540563, run once beside it, took 26, so the time follows the machine's load and not the miters' new file layout.
Its time-out is now 3,600 s. The detector's induction takes nearly all of the time, so the targets are not part of
`make ci`.

The miters of mutants 24 and 107 carry extra assertions on internal state, the equality of every register of the
two copies and the order in which the synchronizers release, because the proofs do not close on the outputs alone.
The planted faults of those two miters are caught by these assertions first. Run once without them as a bounded
check, the detector's tag fault reached out_valid at step 23 (1,374 s). Without the test_mode assumption, the
core-seen miter shows the mutant's receiver counting one accepted sample early when test_mode falls within two rx_clk
edges of core_rst_n's release in test mode. That reaches rd_valid only about 1,400 samples later, which no bounded run here
reaches.

The arguments needed more than they said in two places. The detector's argument holds in func mode through the
synchronizer alone, but in test mode the stream reset comes straight from the pins, and it needs both assumptions
above. Without them a test-mode reset with no gated edge would leave a stale value, although a counterexample needs
1,024 samples first and is not shown. The argument for 96 did not need its assumption. The same miter with the
assumption removed also proved (5 s, once, not from make), on the working tree of commit 20c8bc6 and again on
e2a3ca5.

A fresh draw (`signoff run signoff/iex.toml --only mutants -j 2`, 499 s, commit e2a3ca5) gives the same descriptions.
The numbers of the first two moved to 17 and 25, and 96 and 107 kept theirs. It also lists a survivor that the first
pass did not have: 100, bit 6 of the saturated branch of u_rx.run_next stuck at 1 (rtl/iex_rx.sv:87). Control logic
now catches 16 of 20 against a bar of 14, and all modules 28 of 30 against a bar of 26. Mutants 22 and 28 were set
aside by rule and redrawn.

Weaknesses of the miters:

* The cones of 24, 96 and 107 are wired by hand as iex_top wires them. A change of that wiring in iex_top does not
  reach them.
* Both copies start from zeros, not from any equal state.
* Macro read data and the FIFO flags are free, which covers every value the design can give, but the miters prove
  nothing about the macros themselves.

The last two survivors
~~~~~~~~~~~~~~~~~~~~~~

The fresh draw left two more survivors in control logic, 98 and 100, and the release run printed the same six.
Neither changes what a port shows in a way that the specification fixes, and each now has a proof of exactly what it
changes, run by `make check-mutant-proofs` beside the four above, with a planted fault in
`make check-mutant-proofs-fault`.

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 24 12 12

   * - Mutant
     - Miter
     - Compared
     - Assumptions
     - Result (sby)
     - Planted fault
   * - 100, bit 6 of the held or incremented run set before the accept mux of u_rx.run_next
       (rtl/iex_rx.sv:87)
     - miter_rx_run.sv: two iex_rx, every input free, abc pdr
     - wr_valid, wr_word, rd_slot, rd_valid, rd_first, the frame table, and the run: the mutant's run is the gold
       run plus 64 while the gold run lies between 1 and 63, and equal otherwise
     - none
     - proved
     - bit 5 set in place of bit 6, fails at step 5 on the run
   * - 98, sweep_seen updated on the other core phase (rtl/iex_timing_loop.sv:176)
     - miter_timing_sweep.sv: two iex_timing_loop on a free clock and reset, the pair phase toggled at the loop's
       own edges, the histogram macro shared, smtbmc with yices, 3-step induction
     - every output but sweep_seen, and every register; sweep_seen equal after the second edge of each pair, and
       equal to the gold bit or the flag waiting in the stream after the first
     - the pair phase, proved by miter_timing_pairs
     - proved
     - a sweep_seen that falls again, fails at step 13 on sweep_seen
   * - (the pairing that 98's miter takes as given)
     - miter_timing_pairs.sv: core root, stream reset synchronizer, sequencer and the timing loop's clock gate,
       abc pdr
     - at every edge of the timing loop's clock, the sequencer's phase equals a phase that starts at 0 in reset and
       toggles at each of the loop's own edges
     - scan_en is static in each mode (the Cochem-IEX interface, section Pins)
     - proved
     - the assumption left out, fails at step 3

Mutant 100 sets bit 6 of a 7-bit run whose full value, RUN_FULL = 64, is bit 6 alone. From reset the mutant's run
goes 65, 66, up to 127, and wraps to 64 at the 64th accepted sample, where the gold run reaches 64 too, so both
mark the frame valid at the same edge. The mutant is equal on every output.

Mutant 98 moves the update of sweep_seen from the second core_clk edge of a sample pair to the first. The bit then
rises one core_clk cycle early, and out_enabled, which reads it together with the flag in the stream, is equal. The
only signal that differs is the sweep_seen output, which goes to the status capture alone. The Cochem-IEX interface,
section Configuration and status transfers, says that STATUS shows one consistent state of the core, a few cycles
old, and fixes no cycle at which the capture takes it, so no check at a capture cycle that the specification fixes
can tell the mutant from the design. It stays listed as a weakness of the bench: the bench does not see sweep_seen
one cycle early, and the proof shows that this is all the mutant does.

Weaknesses of these miters:

* miter_timing_sweep takes the pair phase from its own register, and miter_timing_pairs proves that iex_top's
  sequencer and clock gate give the timing loop that phase at its edges. The two proofs are joined by that
  argument, not in one model: one miter of the whole chain (abc pdr) did not finish within 10 minutes and was
  stopped.
* miter_timing_pairs holds scan_en static. The Cochem-IEX interface asks for that, and with scan_en changing
  inside a pair the gate can pass one edge of it (the planted fault).
* Both copies start from zeros; the histogram macro's read data are free and equal in both.
