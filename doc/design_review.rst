========================
jabugo-bmd design review
========================

The plan was reviewed before any design work, independently of its writing and from the requirements and the plan alone. Three reviews each hunted one kind of failure (ordinary operation, then limits, errors and mode changes, then budgets), and a fourth, general one overlapped them. Each review worked concrete cases through the plan step by step, recomputed its budgets, and reported only faults that could be shown with a failing case. Every finding below was fixed in the plan before the specification was written.

The last column names the testbench run (``tb/jabugo_bmd_tb.sv`` with ``+test=NAME``) or the flow run that covers the fix. DR-10 is covered by the trial synthesis, and DR-11 to DR-13 by our own checks and sign-off on the routed block of run 18.

DR-14 was found later, while the specification was written, and was checked against the plan and fixed in the same way.

DR-15 to DR-19 came from a second review of the plan, which worked cases through it on paper. Each was then shown on the design by the test in the last column before any fix. DR-16 and DR-19 were already handled by the specification, and the others changed it as stated.

DR-24 to DR-26 came from a review of release 1.3's repaired plan, which worked cases through it and through its RTL on paper, cycle by cycle. No simulation showed them before the fix. DR-24 changed the RTL before release 1.3's layout run, and DR-25 and DR-26 the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Instances 4 and 5 get ``RUN`` at cycles 1,000 and 1,040, and a row step passes them at 1,020 and 1,022. Instance 5 ignores it and exposes one row behind for good. A 300-cycle reset of instance 7 likewise drops a step for instances 7 to 15.
     - high
     - The chain carries the read pair's slot with every strobe, the chain registers have no reset, and ``RUN`` gates only passes and ``dose_valid``.
     - ``chain`` (staggered ``RUN``, a missed strobe) and ``reset`` (reset in mid-traffic), each checking the read pair at the next strobe.
   * - DR-2
     - Instance B underruns row 40 and never decodes words 252 and 253, so its east neighbour takes B's row 41 halo for row 40, and every later west halo is one row late without a flag.
     - high
     - Three-word halo frames with a row tag, one frame per row and side with zero words for a dropped row. Short frames and frames aimed at the read pair or another row are dropped with ``HALO_ERROR``.
     - ``halo`` (neighbours that underrun, reset in mid-row and send short frames).
   * - DR-3
     - The west neighbour writes word 253 of row k at T-3 and steps at T-2. The word reaches our slot at T, our step, so the row is incomplete and two steps print zero doses while the neighbour runs correctly.
     - medium
     - The specification states the latest cycle at which each neighbour may end a row's frame (4 cycles before its own strobe from the west, 8 from the east).
     - ``halo`` (late neighbours at the stated margin and one cycle past it).
   * - DR-4
     - The register set's gate opens on register writes only, so during reset it passes no edge. ``RUN`` and ``STATUS`` stay X after power-up, and ``RUN`` stays 1 after a reset in mid-traffic. The decompressor and calibration gates fail the same way.
     - high
     - Every gate enable includes the synchronized reset, and the register set's enable includes every event that sets a ``STATUS`` bit.
     - ``reset`` (reset in mid-traffic), which fails on a copy of the RTL without the reset term in the register set's gate enable, and ``make xcheck``, whose gate model passes no edge on an unknown enable and fails on any gate whose enable is unknown at a clock edge from the fourth cycle of reset. It fails on copies without the term in the register set's or the decompressor's gate enable (run 31). The lane and calibration write gates clock only registers without a reset, so their copies pass, as they should.
   * - DR-5
     - A lane group gated by its input valid closes at t+16 while cycles 10 to 15 of the pass are still in stages 3 to 8. With the next strobe 17 cycles later, the formatter takes one word twice and the rest leave late.
     - medium
     - Each enable is the OR of all stage valids of its unit.
     - ``gaps`` (strobe gaps from 17 to 40 cycles, checking the fixed latency of every dose word).
   * - DR-6
     - ``RUN`` = 0 lands at cycle 100 during a pass that ends at 110, and the calibration packet behind it writes ``u_cal[0]`` at 107 while the sequencer reads entry 16p + 12.
     - medium
     - Calibration writes wait until ``RUN`` is 0 and the sequencer has stopped reading (at most one pass with ``s_axis_tready`` low), and are dropped with ``CAL_REFUSED`` while ``RUN`` is 1.
     - ``errors`` (a calibration packet right behind the ``RUN`` = 0 write).
   * - DR-7
     - Reset hits after beat 10 of a 30-beat row packet, and beat 11, which holds run codes, is parsed as a header. If its type is calibration, the table is corrupted without a flag.
     - medium
     - After reset the parser drops every beat up to and including the first ``s_axis_tlast`` and sets ``STREAM_ERROR`` if it dropped any. The upstream sends a one-beat null packet after each reset.
     - ``reset`` (reset in mid-packet, checking the drop, the flag and an unchanged calibration table).
   * - DR-8
     - ``rst_n`` falls in cycle n, but ``s_axis_tready`` comes from a flop with a synchronous reset and is still 1 at edge n+1, so a beat is taken and lost.
     - medium
     - ``s_axis_tready`` and every valid output are gated by the synchronizer output, which asserts at once.
     - ``reset`` (an assertion that no handshake completes while ``rst_n`` is low, from its first edge).
   * - DR-9
     - A row alternating between gray 7 and 8 needs 4,032 codes, 504 beats and 504 cycles, against 256 cycles for one row in 16 slots.
     - high
     - Literal row packets of 252 beats. The encoder picks per row, so no row needs more than 253 beats.
     - ``workload`` (a worst-case row sent literal, with no underrun at one row per 16 slots).
   * - DR-10
     - At 12 lanes cycle 1 holds beamlets 12 to 23. Beamlets 12 to 15 need words W and W+1 and beamlets 16 to 23 need W+16 and W+17, so four words of each row are needed in one cycle from macros that give one.
     - high
     - ``LANES`` is fixed at 16 and the 12-lane option is not built. If the first synthesis stands far from 50,000 cells, the planned size is corrected instead.
     - Run 01, trial synthesis: 52,541 standard cells, within 5% of the plan, so the size stands.
   * - DR-11
     - With taps at 15 um and 315 um on a buffered M5 trunk (about 30 ps of cells and 11 ps of wire per 100 um at SS), the dose registers are clocked about 120 ps after the south port registers, about 100 ps from the mean against the 30 ps allowed.
     - high
     - An untapped trunk to the middle of the strip, split there into equal north and south branches, and a target of 30 ps around the mean for port registers at SS and FF.
     - ``make clock-check``, which passed in run 18 with the port registers within 15.5 ps of the mean at SS and 9.9 ps at FF, and sign-off's clocks check, which passed in run 18 at 15.5 ps.
   * - DR-12
     - Instance A's east output flop to instance B's west input flop takes about 62 ps at FF against about 28 ps of hold need, which leaves 34 ps for skew. At 60 ps of skew every chained path misses hold by 26 ps, and the frozen macro cannot be mended.
     - high
     - Chained inputs have a ``-min`` input delay of -5% (-45 ps). The integration notes state the skew allowed between adjacent instances, about 100 ps for hold and 75 ps for setup.
     - Sign-off's hold check at FF, which passed in run 18 at +9.7 ps, and ``make two-instance``, which passed in run 18 on all 149 chained nets at every corner with the two copies' clocks 100 ps apart for hold and 75 ps for setup, each way round.
   * - DR-13
     - The fakerams have one typical view with 50 ps of setup and hold. An ``SDFHx1`` beside a macro pin gives about 49 ps at FF against 58 ps needed, so all 1,112 registered macro inputs miss by about 9 ps. The plan derated the view by 5% where sign-off asks 10%.
     - medium
     - A 10% derate on the fakeram cells, room for one to three hold buffers per macro input beside each pin group, those buffers in the cell estimate, and figures that rest on these views marked as estimates.
     - Sign-off's hold check at FF with the constraints' 10% derate on the fakeram cells, which passed in run 18 at +9.7 ps. ``make hold-buffers`` counted 1,003 hold buffers before 953 of the macro inputs in run 18 (920 in run 13), under the estimate of 1,100 to 3,300, and 65,467 routed cells without fill against 53,791 at synthesis.
   * - DR-14
     - A run-coded row of 136 runs of 16 pixels and then 1,856 runs of one pixel has 249 beats, but the first part waits on word writes and the second on stream beats, so it takes about 368 cycles against 256.
     - high
     - The encoder counts each beat as the larger of 1 and its pixels divided by 16, and sends a row run-coded only if that count is at most 252 (interface specification, section Row packets and slots).
     - ``workload`` and ``errors`` (rows encoded by that rule, no underrun at one row per 16 slots), and the reference model's encoder.
   * - DR-15
     - The pair is rows 0 and 1, the source pauses before row 3, and the pair moves on to rows 4 and 5. Row 3 then finds slot 3 free outside the pair and is written where row 7 belongs, and every later row waits one slot behind. With a 2-bit pair on the chain, the block cannot tell row 3 from row 7, so a stale row is read as a new one without a flag, and after a long local reset the same happens.
     - high
     - The chain carries the lower row's full number (``slot_w_row[15:0]``). A row at or below the pair's upper row is dropped as late whatever its slot, a slot of the pair counts as complete only with its own row, and a strobe frees every slot outside the pair that holds an older row.
     - ``late`` (a source that pauses and one that resumes after a local reset, both drained until they catch up) and ``slots`` (stale rows and halo words freed by the first strobe, pair slots holding other rows, late frames).
   * - DR-16
     - A run-coded row of 110 words that alternate at every pixel and 142 uniform words has 238 payload beats, so it passes a count of beats, but decoding takes about 362 cycles against 256.
     - high
     - Already handled by DR-14: the encoder's cost of this row is 362, above 252, so the row goes literal.
     - The reference model's unit test on this row, and ``workload`` (such rows in the stream, no underrun).
   * - DR-17
     - The east neighbour is a row ahead: its frame for row 2 waits in our single buffer until our own row 2 starts, and its frame for row 3 then finds the buffer full. One frame is lost, its row never completes, and its passes emit zeros though every stream is on time.
     - high
     - A frame is written into its slot whenever the slot is outside the pair and free or holding its row. A free slot keeps the words with their row number, and the row's packet keeps them.
     - ``ahead`` (neighbours that send two frames before our own rows start) and ``slots`` (halo words replaced or discarded by another row, frames of both sides one cycle apart).
   * - DR-18
     - After reset no slot is in a read pair, so ``ROWS_READY`` stays 0 while rows 0 and 1 fill. A controller that waits for it before the first strobe waits for ever.
     - medium
     - Between reset and the first strobe, ``ROWS_READY`` reports whether slots 0 and 1 hold complete rows.
     - ``startup`` (``ROWS_READY`` rises with rows 0 and 1 before any strobe).
   * - DR-19
     - An early strobe with a row step would free a slot that the running pass still reads, and a stalled row packet would then write it under the pass.
     - high
     - Already handled by the specification: the running pass keeps its pair, and its slots are neither freed nor written until its last read.
     - ``early`` (an early strobe with a step while a packet waits for the slot, checking the pass's doses and the row written after it).

Release 1.2
===========

DR-20 to DR-23 came from a review of the release 1.2 change, pass blanking made as a functional ECO. It read the requirements, the plan and release 1.1's RTL, interface, flow and sign-off configuration, and worked cases through the change as the earlier reviews did. Each fix is in the specification, sections Release 1.2 and Release 1.2 ECO. The last column names the check of the release 1.2 runs (26 and 27) that shows each fix, with what it read.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-20
     - Release 1.1 has 8,246 scan flops, chains 0 and 4 of 1,030 and the others of 1,031. Two more flops leave every chain at exactly 1,031 only if they go into chains 0 and 4. Stitched into the chain that passes its leaf, both could go into chain 2 (1,032) while chain 0 stays at 1,030, and ``make scan-flush`` fails on the imbalance.
     - medium
     - One new flop goes into chain 0 and the other into chain 4, each after a flop of that chain whose clock arrives no earlier than its own, with hold repaired on its scan input.
     - ``make scan-flush`` on the ECO'd netlist: eight chains of 1,031 flops, ``FLUSH PASS`` (run 26). ``u_slot_chain.blank_q`` went into chain 0 after a flop whose clock arrives 15.5 ps later at FF, ``u_regs.blank`` into chain 4 after one 7.9 ps later; the first's successor needed one hold buffer. The integration notes give the chain lengths.
   * - DR-21
     - The frozen placement check compares only start cells with signal pins, so an exception for fill matches no change and fails as unused. Cells that the patch leaves without loads (the old mux ahead of ``zero_q``'s input, the old ``< 7`` address decode) are swept, and each is reported as a removed start cell that no exception covers.
     - medium
     - Fill is not listed. The exceptions are exactly the new clock sinks and the removed start cells, by name, each with its reason. Gates go in ahead of existing inputs where that serves, to keep removals few.
     - The ``frozen`` check of ``jabugo_bmd-blank``: without exceptions it listed exactly the five removed start cells and the two new clock sinks, and fill not at all; with them it passes (run 26).
   * - DR-22
     - Run 24 holds +30.2 ps at SS against the +28.0 ps target. The new write decode loads the register-write logic on the worst path (``u_parser.row_number[1]`` to the register clock gate's enable), and the ECO reroutes the nets that it changes. Run 24's reroute of 122 nets cost 9.0 ps (30.16 to 21.13 ps), which only threshold-voltage swaps recovered.
     - high
     - After routing and extraction, the ECO recovers setup by threshold-voltage swaps that keep every wire, as release 1.1's ECO does.
     - The ECO's reroute took setup from +30.21 to +25.08 ps at the flow's reading; one swap (``_62664_``, ``NAND2x1`` R to SL) took it to +30.55 ps with every wire kept, and sign-off read +31.0 ps at SS (run 26).
   * - DR-23
     - Release 1.1 ignores ``CONTROL`` bits 7:3 (the model keeps ``data & 7``). A stream that writes ``CONTROL`` = 0x0F to mean all on runs normal passes on 1.1, but on 1.2 with ``BLANK`` in bit 3 every pass sends 16 zero words with ``dose_valid`` set and no flag, so nothing is exposed and nothing reports it.
     - high
     - ``BLANK`` takes the reserved address 7, which an error-free 1.1 stream never writes and which sets ``STREAM_ERROR`` on a 1.1 block. The locked testbench writes the reserved address 9 and never 7.
     - The ``blank`` testbench run (writes to address 7, and address 8 still setting ``STREAM_ERROR``), and every locked testbench run passing unchanged on the ECO'd RTL and netlist: ``bench`` 15 of 15 and ``gatesim`` 24 of 24 items of ``jabugo_bmd-blank`` (run 26).
   * - DR-24
     - A run-coded row of 252 runs of 16 pixels leaves its last beat in the tail register for 7 cycles. A literal row with one payload beat behind it is decided at once, but its beat waits behind the tail beat, and the short-row close reopened the port at the decision, so a register write accepted then took effect 6 cycles after its acceptance, against the interface's 4.
     - medium
     - The short-row close holds the port until the parser has taken the short row's last beat and waits for the next header.
     - The bench run ``behind`` (short row behind a tail beat, a register write behind it, strobes 2 to 6 cycles after its acceptance).
   * - DR-25
     - The same run-coded row followed by a literal row: the literal row's beats wait until the run-coded row's last word, so the next header comes about 290 cycles after the literal row's header, against the 253 cycles that the interface gave as a bound on its own.
     - medium
     - The interface states the bound from this header or from the previous row's last word, whichever is later, and a late row's beat a cycle once the rows ahead are decoded.
     - No bench run measures header spacing behind a slow run-coded row.
   * - DR-26
     - A late row behind a slow run-coded row and a short row waits in its decision for one of the two entries of the row queue, so ``UNDERRUN`` reaches the pins about 45 cycles after the late header's acceptance, against the 8 cycles of the flag table.
     - low
     - The interface states that a header, late or not, waits while two earlier rows are being decoded, and the flag table counts a late row's flag from the end of that wait.
     - No bench run holds a late header behind two rows in flight.
