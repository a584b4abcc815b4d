Cochem-IEX design review
========================

The plan was reviewed against the statement of work before design work began. Every finding below was shown
with a failing case, and the plan was corrected for each of them except R14, R22 and R25. R15 to R19 were found when the
corrected plan was worked through again, and R20 to R27 in a review of the changed floorplan, east output stage
and static nets, made from the statement of work and the changed plan alone. The last column names the
bench runs, by their plusargs, and the sign-off checks that cover the finding. The bench runs are the runs of the
sign-off bench check. The sign-off checks sdc, constrained and exceptions also run in CI on the placed design. The
other sign-off checks named here (slack, clocks, gatesim, power, electrical, routing) and the project's own reports
run on the routed layout, and the run records in runs/ give their results.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - East lanes driven by muxes with rx_clk on the select make the clock into data, so the shared tree earns no
       pessimism credit. The derate of 10% on the whole rx_clk path (3 to 5 ns at ss) and the 0.25 ns rise and
       fall difference of the select arcs exceed the 0.55 ns left on each side of the window by 0.2 to 0.3 ns.
     - high
     - Every lane leaves through a rising-edge flop and a falling-edge flop joined by an XOR and the output
       buffer, all on one east leaf. tx_clk is that leaf forwarded through a delay cell in place of the flop, the
       same XOR with one input tied low and the same output buffer. Each tx_clk edge is then a unate clock path
       from the same rx_clk edge, and the tree is a clock path on both sides.
     - sign-off slack, sdc and clocks checks on tx_data and tx_frame against tx_clk at the slow and fast corners,
       and the per-lane skew report (make lane-skew) at the slow, typical and fast corners
   * - R2
     - With output delays on both edges and the same multicycle on every tx pair, the opposite-edge pairs fail by
       about 16 ns and the real check of each half is lost.
     - medium
     - Each launch edge is paired with the same tx_clk edge by multicycle 0 for setup and -1 for hold. The
       opposite-edge pairs are false paths with a written reason.
     - sign-off sdc, constrained and exceptions checks, and slack on the east ports
   * - R3
     - Macros keep stale or random words through a reset. The moving sum would carry an error of about 160,000
       per component for ever, the lag line gives stale samples and old histogram bins remain, so valid frames
       are excised at random.
     - high
     - At every stream restart the moving sum takes p(n-72) as 0 for 72 products, the lag product is 0 for 1,024
       samples and the first fold writes every bin. Excision waits for lock. Leaving shift mode needs a reset of
       every domain.
     - +test=restart +seed=1 (rx reset in mid-traffic, the stream restarting over stale memories),
       +test=restart +case=workload,silence +seed=8 (a restart into silence after the emission, which shows a
       stale moving-sum window), +test=shift +seed=9 (leaving shift mode through a reset of every domain),
       +test=core_reset +seed=2, +test=reg_reset +seed=3, and +test=resets +seed=5 and +seed=6 (minimum-length
       resets alone and together from random states), sign-off gatesim from random starts on the final netlist,
       and make scan-shift.
   * - R4
     - A toggle handshake for the configuration breaks when one side is reset alone. The core loads reset values
       on a spurious toggle or misses a later write, depending on the parity of earlier writes.
     - high
     - The core runs what the register file shows. The transfer is four-phase, a reset of either side clears it
       on both sides, and a full transfer follows once both are out of reset.
     - +test=reg_reset +seed=3 (reg reset in mid-traffic with a read held across the release, EXCISE_ENABLE
       readback against excision_active), +test=core_reset +seed=2 (the configuration returns without a rewrite),
       +test=transfer +seed=4 (core and reg resets at each of 16 positions of a transfer, writes meeting
       transfers), +test=resets +seed=5 and +seed=6
   * - R5
     - A sweep start lost in a core reset leaves the track wrong for a whole sweep, about 950 frames, while the
       frames are valid.
     - medium
     - After a stream restart excision stays inactive until a sweep start has been accepted, which STATUS shows.
     - +test=sweep_reset +seed=7
   * - R6
     - The symbol that holds a sweep start has its prefix and its end in different sweeps. Its metric is near
       zero, and up to 1,095 samples leave unexcised at every sweep start.
     - medium
     - Such a symbol repeats the decision of the symbol before it.
     - +test=workload, whose second sweep start falls inside an active symbol, every word compared with the
       model
   * - R7
     - A frame can overlap a long-prefix symbol of 1,112 samples that starts at its last sample. With 150 samples
       for the decision it reaches the engine 12 samples late at 32 channels and 44 at 64.
     - medium
     - A tile takes the activity of every symbol that its frame overlaps, and a decision is ready at most 96
       samples after its symbol's last sample, which holds up to 64 channels.
     - +test=workload, whose long-prefix symbol starts at the last sample of a frame
   * - R8
     - An asynchronous core reset in mid-cycle can disturb a macro's control inputs and corrupt a slot that the
       engine has already visited, which would then leave in a valid frame.
     - medium
     - A core reset makes every frame not yet read invalid, with four rx_clk periods for the crossing.
     - +test=core_reset +seed=2 (every word after the reset blank or equal to the model, at least 1,408 blank
       words), +test=resets +seed=5 and +seed=6
   * - R9
     - Two core cycles per sample needs rx_clk at 25.0 ns, but the power run keeps every clock at its own
       period, where the core takes 2.6 cycles per sample.
     - medium
     - The workload has a saturating phase at rx_clk 25.0 ns that prints the throughput and a power window at the
       nominal periods. If the power check cannot take the window, the saturating phase becomes a run of its own.
     - +test=workload, whose saturating phase prints core_cycles_per_sample for the sign-off goals and whose
       window at the nominal periods gives the activity for sign-off power
   * - R10
     - The rx reset release launched on the west branch and captured by east flops on the same edge fails removal
       by about 1.3 ns at ss across the unbalanced trunk.
     - medium
     - The east branch has its own reset synchronizer fed from the pin. The east depends on the west only through
       the slot and validity bus, captured on the falling edge.
     - sign-off slack, recovery and removal in both modes
   * - R11
     - With the core_clk pins in the east half the farthest macro clock pin is 2.9 to 3.8 mm away, and a stock tree
       reaches about 5 ns of insertion against 3.5 ns.
     - medium
     - The core_clk and scan pins move to the middle of the south edge. The tree is an H-tree of clkbuf_16 on met4
       built by script, clock gates are cloned per leaf cluster and macro clock pins join the register tree after
       clock tree synthesis. The estimate is about 3.3 ns.
     - sign-off clocks check. The clock skew and insertion report at every corner is planned with the full layout
       run and has not been run yet.
   * - R12
     - Port registers must lie within max(3% of the period, 0.5 ns) of the clock's mean arrival. The trunk pulls
       the rx_clk mean about 1 ns from the west capture flops, and in shift mode the east chain's end flops lie
       about 2 ns from scan_clk's mean.
     - medium
     - The west capture flops and east launch flops are listed as registers clocked apart for pin timing, with the
       reason. A second test mux at the east end of the trunk gives the east branch scan_clk from the south pin.
     - sign-off clocks check in both modes, with the registers clocked apart for pin timing listed
   * - R13
     - A stage budget of 10.5 ns left out the tree's 0.6 ns skew and the derate on the unshared clock path. A stage
       has about 9.4 ns, so a stage of nine full adders misses by about 1.4 ns.
     - medium
     - The budget is 9.4 ns, about eight full-adder delays.
     - sign-off slack (setup at ss, 1.60 V, 100 C)
   * - R14
     - The specification's ceiling of 76,000 cells lets the synthesized netlist hold 114,000 logic cells, so the
       size rule is not checked near 38,000.
     - medium
     - None. The ceiling is twice the planned size on purpose, because synthesis settings alone move the count by
       half. The count at trial synthesis, the choice of CHANNELS and the placed count against 38,000 are recorded.
     - the run record Trial synthesis and the channel count (56,750 cells at 32 channels, 48,193 at 16, so
       CHANNELS is 16), and the sign-off size check. The placed count against 38,000 is planned with the full layout
       run and not yet recorded.
   * - R15
     - The polyphase filter spreads every input frame over the three output frames after it. The three frames
       after an interference burst carry it and leave unexcised.
     - medium
     - A tile is excised when its frame or any of the three frames before it overlaps an active symbol.
     - +test=restart +seed=1, whose case has active symbols, then idle, active and idle again, every word
       compared with the model
   * - R16
     - A guard of at most three channels each side gives a track of seven channels, 6.7 MHz at 32 channels, which
       is narrower than any C-band NR carrier, and the band shrinks with more channels.
     - high
     - The host sets a half-width in units of fs/65536, up to the whole band, so the covered band does not depend
       on CHANNELS.
     - +test=workload, a 12 MHz carrier on a track with two guard channels each side, every tile compared with
       the model, and +test=cases with the wideband case, whose half-width covers the whole band
   * - R17
     - Validity was given once, at the first word of a frame. A core reset in mid-frame zeroes the rest of the
       frame while tx_frame still shows it valid.
     - high
     - tx_frame gives every word's validity in its low half, which drops with the first zeroed word.
     - +test=core_reset +seed=2 and +test=resets +seed=5 and +seed=6. Every run checks tx_frame for every word,
       and validity may drop inside a frame only at a core reset.
   * - R18
     - An asynchronous reset on the DDR output stages cuts tx_clk short when rx_rst_n falls in the high half, and
       the range processor sees a runt pulse.
     - medium
     - The output stages have no asynchronous reset, and tx_clk is forwarded through combinational cells alone,
       so no reset reaches it and it keeps running through every reset.
     - +test=restart +seed=1 (rx reset at an edge or between edges), +test=resets +seed=5 and +seed=6. Every run
       checks each tx_clk edge against the same rx_clk edge.
   * - R19
     - Fill registers updated while excision is inactive hold tiles on the emission's track, so the first excised
       tiles are replaced by interfered ones.
     - medium
     - Fill registers stay at zero while excision is inactive and take only tiles that the activity rule judges
       clean.
     - +test=workload, where excision turns active during the emission and the fills reach the port in words
       compared with the model
   * - R20
     - With a delay cell alone (clkdlybuf4s25) in place of the lane flop, tx_clk leads the lanes by 0.11 to
       0.28 ns at ss. With derate and uncertainty the late side keeps 0.16 ns and the early side 0.55 ns, and the
       delay cell moves 16 ps per fF of load, so the wire alone can take the late margin.
     - medium
     - A clkbuf_1 follows the delay cell. Together they match the lane flops' mean clock-to-output within 20 ps at
       ss, tt and ff. Both sit in the stage cluster beside the XOR and are kept from repair.
     - sign-off slack on tx_data and tx_frame at ss and ff, and make lane-skew at ss, tt and ff
   * - R21
     - A buf_4 for each group of 24 scan enables drives 86 to 97 fF of pins and 200 to 500 um of wire, which
       slews at 0.57 to 0.79 ns at ss, over the 0.5 ns limit.
     - medium
     - A buf_8 for each group of at most 20 sinks within 120 um, and one buf_8 for each branch of the H-tree.
     - sign-off electrical (slew) at ss
   * - R22
     - An H-tree with 350 um taps over the die for the dozen test_mode sinks builds long chains of buffers that
       each drive one more buffer.
     - low
     - None beyond the tree's own rule: branches without sinks are never built, so test_mode's tree holds only the
       paths to its sinks. Taps of 1,000 um for test_mode left 0.94 ns of slew on the tap nets at tt after the
       tree was built, so its taps stay at 350 um like those of scan_en.
     - sign-off electrical (slew), and the buffer count in the clock tree log
   * - R23
     - The scan chain and stage counts still included the flops of the old tx_clk stage.
     - low
     - Chain 1 has 174 flops, 30 of them falling-edge at its head, and fills in 173 shift clocks. 17 lanes keep a
       DDR stage.
     - make scan-shift, and the chain check in CI
   * - R24
     - The edge counts for the east lanes in an rx reset hold only to one period, since an assertion can meet an
       rx_clk edge at the east synchronizers.
     - low
     - The interface states that each of those edges can move one period later.
     - +test=restart +seed=1 and +test=resets, which assert rx_rst_n at an edge and between edges
   * - R25
     - Shift-mode hold repair adds delay to crossings between trees that cannot capture in shift mode, because
       scan_en selects the scan input, while the kit's hold checks on D carry no scan-enable condition.
     - low
     - None. A shift-mode false path on those D pins would need its own proof, and the repair costs a few delay
       cells.
     - sign-off slack in shift mode at ss and ff
   * - R26
     - Port 1 pins of the hold-buffer macros lie on three faces. addr1[7:8] lie on the bottom face, so two rx_clk
       wires of u_hold0 and u_hold2 enter the core_clk south edge channel.
     - low
     - The plan states the faces. Those wires come in from the east, 66 um from each macro's east edge.
     - global route overflow and sign-off routing
   * - R27
     - The plan put the core_clk H-tree on met4, which runs north to south only, so its horizontal arms of 440 and
       881 um cannot use it.
     - low
     - The arms take any signal layer, at double width and spacing.
     - sign-off routing, and the project's clock report
   * - R28
     - The read slot leaves an rx reset at 131, so slots 128 to 130, which leave at the first three rising edges
       after the release, come from the read pipeline's reset state, and slot 128 (channel 0) lost its first-word
       marker.
     - medium
     - A flag that the east reset sets and the first rising edge after the release clears marks that word.
     - the sign-off bench, which checks the marker on every word after each rx release
   * - R29
     - A reset's assertion reached, through logic and at a time unrelated to the clock, flops that the reset does
       not clear: reg_rst_n the configuration registers' load enable through the core's acknowledge, rx_rst_n the
       status capture through the timing loop's state, and core_rst_n reg_rdata through status_word. Such a flop
       can load a mix of old and new values, so the core could run a configuration that no host wrote and STATUS
       could show two states at once.
     - high
     - The register file, its port and the reg side of both handshakes take all three resets as synchronized
       levels, and the core side takes reg_rst_n so. Only flops that a reset clears see its assertion at once: the
       configuration registers with their acknowledge, and the status capture with the timing loop. A staged
       capture reaches STATUS three reg_clk edges later, and only if no reset level has fallen meanwhile. Only
       reg_rst_n, which resets the host side as well, gates the port's outputs at once.
     - make check-reset-crossings, which lists every reset crossing into a holding flop or an output of the
       elaborated RTL and fails on the register file of release 1.0 and on the register port of release 1.1
