========================
jabugo-bmd specification
========================

``jabugo_bmd`` is one column-group slice of the blanker data chip. It decodes a run-length-coded bitmap from a 64-bit stream into four rows of 4-bit gray pixels, resamples them at each beamlet's calibrated position and sends one 64-bit word of sixteen doses per cycle north to the blanker drivers. One instance serves 256 beamlets. Sixteen identical instances sit side by side with a 10 um channel between them, so the long west and east edges carry the halo words that each row needs from its neighbours and the slot strobe that keeps the array in step.

Ports, packets, registers and the dose arithmetic are given in the interface specification, and the findings DR-1 to DR-23 cited below are those of the jabugo-bmd design review.

Design choices
==============

- The block is one level, hardened flat on ASAP7. At about 50,000 cells and ten macros a partition would buy nothing, and a flat block keeps the Liberty views and the two-instance check simple.
- There is one clock, ``clk``. Mode ``func`` runs it at 893 ps (1.12 GHz). Mode ``shift`` runs it at 5 ns (200 MHz) on the same pin with ``scan_en`` at 1.
- A pass of 256 beamlets takes 16 cycles, one group of 16 lanes per cycle, which gives the 70 MHz slot rate at 1.12 GHz.
- Every port is registered next to its pin behind a buffer, so that each port path fits its budget whatever the placement of the logic behind it.
- The instance keeps no count of row steps. The number of the read pair's lower row comes with every strobe, rows carry their number and halo frames carry a row tag, so an instance that was reset or missed a strobe is back in step at the next one.

Units
=====

One module per file. The lane count is the parameter ``LANES``, fixed at 16 (see Sizing).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Job
   * - ``jabugo_bmd``
     - Top level, ports and wrappers.
   * - ``bmd_stream_in``
     - Registered AXI4-Stream slice with a skid entry. ``s_axis_tready`` comes from a flop, which also closes the port after a short row packet and after a calibration packet whose write waits.
   * - ``bmd_parser``
     - Splits the stream into null, run-coded row, literal row, calibration and register packets, checks their lengths, and drops beats after reset up to the first ``s_axis_tlast``.
   * - ``bmd_regs``
     - ``CONTROL``, ``WINDOW_BASE[0..3]``, ``WINDOW_STEP``, ``STATUS``, ``BLANK`` (release 1.2) and the status pins.
   * - ``bmd_decompressor``
     - Expands 8-bit run codes, or passes literal beats, into 64-bit words of 16 pixels, at most one word a cycle.
   * - ``bmd_row_window``
     - Slot state, read pair, write arbitration, read addressing, slot select and the window register.
   * - ``bmd_halo``
     - Frames out, with the queue of rows in flight, and one frame buffer in for each side.
   * - ``bmd_slot_chain``
     - Chain registers, pass sequencer and the dose control pipeline.
   * - ``bmd_cal_table``
     - Calibration writes, reads and output registers.
   * - ``bmd_lane_select``
     - One lane's 2x2 neighbourhood from the 32-pixel window. The crossbar is ``LANES`` of these.
   * - ``bmd_lane``
     - One lane's interpolation, gain, rounding and saturation.
   * - ``bmd_formatter``
     - Packs ``LANES`` doses into one 64-bit word.
   * - ``bmd_sram_128x64``, ``bmd_sram_64x256``
     - Wrappers of ``fakeram7_128x64`` and ``fakeram7_64x256``.
   * - ``bmd_clock_gate``
     - Wrapper of the kit's integrated clock gate, with its test enable on ``scan_en``.
   * - ``bmd_reset_sync``
     - Two-flop reset synchronizer.

The kit has no behavioural model of these two fakerams, so we keep our own. They use the Liberty pin names (``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``), do one read or one write per cycle, and register read data on the clock edge.

Memories
========

All ten macros are at the size the requirements give, 6,001 um2 in all.

Row window
----------

Eight ``fakeram7_128x64`` hold four row slots. Slot s (0 to 3) is ``u_row_even[s]`` for the even words of a row and ``u_row_odd[s]`` for the odd words, so word k of a row lies at address k >> 1 of the macro of its parity.

- Words 0 and 1 (west halo) are at address 0 of the two macros, and words 254 and 255 (east halo) at address 127.
- Own words 2 to 253 hold the row's 4,032 pixels, pixel k of a word in bits 4k+3 to 4k.
- The window of pass cycle c is words W and W+1 of both rows of the read pair. The odd macro is read at W >> 1 and the even macro at (W+1) >> 1, and when W is odd the slot select swaps the two words back into order.

Calibration table
-----------------

Two ``fakeram7_64x256`` hold 64 entries of 256 bits. ``u_cal[0]`` holds lanes 0 to 7 and ``u_cal[1]`` lanes 8 to 15, lane l in bits 32(l mod 8)+31 to 32(l mod 8). The entry for pass p and pass cycle c is at address 16p + c in both macros. The lane field (gain, y fraction, x offset) is given in the interface specification, section Calibration packets.

A calibration entry arrives as eight beats. Beats 0 to 3 carry lanes 0 to 7 and beats 4 to 7 carry lanes 8 to 15, so the write register collects four beats and writes one macro in one access. The macros have no write mask, so every write carries all eight lane fields of its macro.

Access rules
------------

Each macro does one access a cycle, with address, data and enables registered at its pins.

- The read pair's four row macros are read in every cycle of a pass, so a slot in the read pair, or in the pair of a pass still running, is never written.
- Writes into a row slot are granted to the decompressor first, then to halo words, west before east. Own words and halo words of one slot go to different addresses, so the order between them does not matter.
- Calibration is written only while ``RUN`` is 0 and the sequencer is not reading (DR-6). A pass reads the calibration macros up to the edge that ends cycle t+17 for a strobe in cycle t, two cycles after the pass has ended in the sense of the interface specification, so the write waits on the reads themselves. That wait is at most one pass. An entry that meets a read is held as a pending write, a flag and an address without reset, and goes in at the first cycle without a read, so a reset, which ends the pass, does not lose it. The macro pin registers have no reset either, since the reset asserts asynchronously and a reset term could leave an unresolved write enable at the macro. While a write is pending the parser holds the next entry's first beat, which would overwrite the write register, and the slice acknowledges nothing of the next packet. A calibration packet that arrives while ``RUN`` is 1 is taken, dropped and flagged with ``CAL_REFUSED``.

Pass pipeline
=============

A strobe in cycle t is taken into the west chain registers at the end of cycle t. In cycle t+1 the sequencer samples ``RUN``, the halo enables, ``BLANK``, ``WINDOW_BASE[p]`` and ``WINDOW_STEP``, takes each slot's complete bit, registered with the check of its own row, and issues pass cycle 0. The bits are applied to the zero pipeline in cycle t+2, so the dose timing is unchanged. Pass cycle c is issued in cycle t+1+c with calibration address 16p + c and window word W = ``WINDOW_BASE[p]`` + c × ``WINDOW_STEP``, computed without wrap and clamped at 254. The issue loads the macro pin registers.

A control pipeline of valid, first and zero bits runs beside the data, so the latency is fixed and nothing stalls between the strobe and the last dose word. Stage k below is loaded at the edge that ends cycle t+2+c+k.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Stage
     - Edge ending
     - Registers loaded
   * - 
     - t
     - West chain registers (strobe, pass, row).
   * - 
     - t+1
     - East chain registers.
   * - 
     - t+1+c
     - Macro pin registers for pass cycle c.
   * - 0
     - t+2+c
     - Calibration and row macros read.
   * - 1
     - t+3+c
     - Calibration outputs at the macro pins. Row outputs through the 4:1 slot select into the window register.
   * - 2
     - t+4+c
     - Window bus and calibration fields in the lane column.
   * - 3, 4
     - t+5+c, t+6+c
     - Lane select, coarse then fine.
   * - 5
     - t+7+c
     - Horizontal products (16 - fx)a + fx·b and (16 - fx)c + fx·d, 8 bits each.
   * - 6
     - t+8+c
     - Vertical sum v, 12 bits.
   * - 7
     - t+9+c
     - Gain partial products.
   * - 8
     - t+10+c
     - Final add to P (20 bits), rounding and saturation to 4 bits.
   * - 9
     - t+11+c
     - Formatter register.
   * - 10
     - t+12+c
     - Dose port register at the north edge.

The resulting latencies are the following.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - Path
     - Cycles
     - Bound
   * - Calibration read to dose word (stage 0 to stage 10)
     - 10
     - 14
   * - Slot strobe, west pin to east pin
     - 2
     - 3
   * - Strobe on the west pins to first dose word on the north pins
     - 13
     - 
   * - Pass (dose words per strobe, one a cycle)
     - 16
     - 16

We keep the four spare cycles of the 14-cycle bound for wire. If routing shows that the window bus or the calibration fan-out cannot cross the strip in one cycle, a stage is added there. The latency then stays fixed and equal in every instance, as the array needs.

The rounding is done once, on P, which is never negative, so adding 2^14 before the 15-bit shift rounds half away from zero. This is the single symmetric rounding with saturation of the packed multiply-accumulate in the reference paper on the V830R/AV (section 2.1, "Multimedia Coprocessor"). The reference model defines the doses bit for bit.

The stage 1 path is the tightest one that the macros set. The fakeram views give 218 ps from clock to ``rd_out``, 240 ps with the 10% derate, which leaves about 600 ps of the 893 ps for the 4:1 select and up to 95 um of wire from the southmost row macro to the window register, after 27 ps of uncertainty and the register's setup. This figure rests on the typical-only fakeram view and is an estimate.

Rows, slots and halo frames
===========================

Slot state
----------

Each of the four slots keeps:

- a busy bit (filling or complete) and the 16-bit number of the row it holds
- an own bit, set when the row's 252 own words are written
- a west bit and an east bit, set when that side's halo frame is written

A free slot can still hold halo words. Its row number is then the frames' tag, and the packet of that row keeps the side bits when it takes the slot, so a frame from a neighbour that runs a row ahead lands before our own row does.

A slot is complete when it is busy, its own bit is set and each side's bit is set or that side's halo enable is 0. A slot of the read pair counts only when it also holds the pair's own row for it. ``ROWS_READY`` is 1 while both slots of the read pair count, and between reset and the first strobe while slots 0 and 1 are complete, so that a chip controller can wait for the first two rows before it sends the first strobe.

Read pair
---------

The read pair is a register of the lower row's number P and a valid bit. Every strobe loads it from ``slot_w_row`` in cycle t+1, whether or not the strobe starts a pass. A slot that leaves the pair is freed at that edge and its bits are cleared, and so is every slot outside the pair whose row number is not above P+1. A running pass keeps the pair that it started with until its last read, and its slots are freed after that read.

The chain carries the full row number, not only the slot, because a late row cannot be told from the row four later by its slot. A row packet at or below the pair's upper row is dropped, whatever its slot, so a stream that fell behind after a pause or a local reset is drained until it catches up, and a slot of the pair that holds another row counts as incomplete, so a stale row is never read as a newer one.

No unit counts row steps. The pair comes from the chain, rows are placed by the number in their packet and halo frames by their tag. So a reset, ``RUN`` at 0 or a missed strobe costs an instance the passes up to the next strobe and cannot leave it a row behind its neighbours (DR-1). The chain registers have no reset and keep forwarding while the instance is in reset, so the instances east of it stay in step too.

Row packets and the decompressor rate
-------------------------------------

A row packet for row n goes to slot n mod 4. The rules for a late row and for a slot that is busy or in the read pair are in the interface specification, section Row packets and slots. The parser compares n with the pair's upper row in every cycle that the header waits, since a step can make a waiting row late.

Rows step at most once every 16 slots (256 cycles). The slot of row n is freed at the step that moves row n-4 out of the pair, and row n must be complete at the step that brings it in two steps later, so a row has about 512 cycles and the decompressor must sustain one row per 256 cycles.

The parser takes a header and decides it in the next cycle, in which it also takes the beat behind it, so each header costs one cycle of the stream. A row's last beat that the decompressor cannot take yet goes into a one-beat tail register in the parser, so the next packet's header is taken at once and a register write behind a run-coded row takes effect within 4 cycles. A late row goes through the decompressor for its length check at a beat a cycle and writes no word. The decompressor takes at most one beat and writes at most one word a cycle. It takes a beat only when fewer than 16 pixels will be left after the current word, and writes a word whenever it holds 16 pixels. A literal row is 253 beats with its header, so it is written in about 253 cycles. Run codes cap decoding at 8 pixels a beat, so a row of single-pixel runs would need 504 beats (DR-9), and the encoder sends such rows literal.

The beat count alone does not bound a run-coded row. Long runs leave the stream idle while their words are written, and short runs leave the word writes idle while their beats arrive, so the two add. A row of 136 runs of 16 pixels followed by 1,856 runs of one pixel has 249 payload beats but takes about 368 cycles. The encoder must therefore count cycles. A beat costs one cycle, or one cycle for each 16 pixels that it adds if that is more, and a row goes run-coded only when its beats cost at most 252 cycles in all. Every other row goes literal.

Halo frames out
---------------

Each row packet taken gets an entry in a two-entry queue. The entry copies words 2, 3, 252 and 253 from the write bus as they are written. Once the packet has ended, or was dropped, both frames of the row leave together in row order (tag, then the two words), and a word that the packet did not provide is sent as zero. So there is exactly one frame per row and side, and a dropped row cannot shift the tags of later rows (DR-2).

Halo frames in
--------------

Each side has one frame buffer for the tag and two words. A frame is offered to the row macros once valid has fallen after its third word, and only while slot n mod 4 is free or holds row n, and is outside the read pair, the pair that a strobe is installing and the pair of a running pass. The two words go to address 0 (west) or 127 (east) of the even and the odd macro of the slot. A frame also waits in the cycle of a step, while a row header for its free slot is being decided, and for one cycle after the other side has written a tag into the slot, and an east frame waits while a west frame is ready for the same slot. These waits keep the tag and the side bits consistent. The bench measures the frame timing against the interface specification in every run that sends frames. Short, long, late and overrunning frames are dropped with ``HALO_ERROR`` as the interface specification, section Halo frames, states.

Halo timing
-----------

A strobe in cycle t is in the chain register in cycle t+1. In that cycle the sequencer checks the pair's slot bits, and the arbiter refuses writes to the incoming pair, because the first reads of the pass are on the macro pins in cycle t+2. When the last word of a frame is granted in cycle g, the side bit is set at the end of g, and the word is on the macro pins in g+1 and written at the end of g+1. So a frame counts for a strobe in cycle t if and only if its last word is granted in cycle t or earlier.

A frame whose last word is on the pins in cycle T moves as follows when nothing else writes its slot.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Cycle
     - On the pins
     - Receiver
   * - T-2
     - tag
     - 
   * - T-1
     - first word
     - Tag in the input register.
   * - T
     - second word
     - Row number taken. First word in the input register.
   * - T+1
     - valid 0
     - First word taken. Second word in the input register.
   * - T+2
     - 
     - Second word taken, valid 0 seen. Both words offered and granted, side bit set at the end of the cycle.
   * - T+3
     - 
     - Both words written.

The words wait for valid to fall so that a long frame does not write a slot. Uncontended, the frame counts for a strobe in cycle t if and only if t ≥ T+2. For t = T+1 the slot is in the incoming pair in cycle T+2, the grant is refused and the frame is dropped. The interface specification asks for no write by the decompressor into the slot in cycles T+1 to T+3, which covers the one cycle (T+2) that this pipeline uses.

In the worst case the frame competes with the decompressor and with the other side.

- The decompressor goes first, and it writes a row's words in order, so its writes alternate between the even and the odd macro of the slot. It takes any one macro for at most one cycle in two.
- The west side goes before the east side. A west frame that takes a macro from an east one must be offered by T+4, and the next west frame is offered at least four cycles after it. So the other side takes each macro at most once while ours waits.

So a word offered in cycle T+2 can lose T+2 to the decompressor, T+3 to the west frame and T+4 to the decompressor again, and is granted in T+5 at the latest. A west frame only ever waits for the decompressor and is granted by T+3. Every frame therefore counts for a strobe in cycle T+5 or later, and the T+6 that the interface specification states keeps one cycle in hand.

This assumes that slot n mod 4 already holds row n. A frame that arrives before our own packet for row n has started waits in its buffer and is offered from the cycle after the packet starts, more than 250 cycles before the row's own words can be complete.

The own words of row n count from the east frame's tag word because of the order of events.

1. The decompressor writes own words in order, so word 253 is the last one, and it is granted in the cycle y in which it is produced.
2. The own bit is set at the end of cycle y.
3. The row's frames start in cycle y+1, so the tag is on the pins in cycle y+2 at the earliest. An earlier frame still going out only delays it.
4. A strobe in the tag's cycle checks the bits one cycle later, two cycles after the own bit was set.

This holds for a row whose packet provided all 252 own words. A row cut short sends its frames with zero words, and its own bit stays clear.

Neighbour deadlines
-------------------

A strobe on our west pins in cycle t was on the west neighbour's pins in cycle t-2 and reaches the east neighbour's in cycle t+2. A frame on a neighbour's output pins in cycle T is on our input pins in the same cycle, since the channel lies within one register-to-register path. For the frame to count by T+6 ≤ t:

- the west neighbour's frame must end by t-6, which is 4 cycles before its own strobe
- the east neighbour's frame must end by t-6, which is 8 cycles before its own strobe

Both frames of a row leave together, the last word 4 cycles after the row's last own word is granted (steps 3 and 4 above). Every instance is the east neighbour of another, so the 8-cycle deadline is the one that binds, and each instance must grant the last own word of row n at least 12 cycles before its own strobe that brings row n into the read pair. The testbench checks the neighbour margins with neighbours that run late by the stated margin and by one cycle more (DR-3).

Reset
=====

``rst_n`` resets this instance alone. It goes only to two ``bmd_reset_sync`` instances, one in the port band and one beside the dose port at the north edge. Each has two flops that assert its output at once and release it two edges after ``rst_n`` rises. Every other flop with a reset is a plain flop with a synchronous reset from one of those outputs: the formatter and the dose port from the north one, everything else from the south one.

- ``s_axis_tready`` and the valid outputs are gated by a synchronizer output after their port flops, so no port takes or offers a transfer from the moment ``rst_n`` falls (DR-8). The dose port has its own synchronizer because the south one lies a strip's length away: at placement that path was the worst of the block, +9.67 ps (run 04).
- The two synchronizers may release one cycle apart. No dose word can show it, since the first word of a pass leaves 13 cycles after the strobe that the south side took.
- The chain registers and the halo input registers have no reset. The chain keeps forwarding, and a tag word in the first cycle after reset is seen.
- The calibration macros' pin registers and the pending write have no reset, so an entry whose eighth beat was accepted is written through the reset. The table keeps its entries.
- The registers, the status flags, the four slots, the read pair and the frame queue are cleared. A pass or frame in flight is cut.
- After reset the parser drops every beat up to and including the first one with ``s_axis_tlast``, and sets ``STREAM_ERROR`` if it dropped a beat without it (DR-7). The upstream sends a one-beat null packet after each reset, so a reset between packets loses nothing and sets no flag.

A reset in mid-traffic loses the rows that the instance held and the row it was filling. Our own passes underrun until the read pair holds rows taken after the reset. The neighbours see a frame cut short (``HALO_ERROR`` at their end) and no frames for the rows that we lost, so their copies of those rows stay incomplete and their passes on them underrun as well. Rows whose frames went out before the reset are not affected. The read pair returns at the next strobe, and rows are complete again from the first row packet that we take whole after the reset.

The chain registers hold X after power-up until a known value has passed through both. A four-state simulation must therefore drive the chain inputs and run the clock for at least two cycles during reset before it checks the outputs.

The exact cycles of release are in the interface specification, section Reset.

Errors
======

.. list-table::
   :header-rows: 1
   :widths: 18 34 26 22

   * - Flag
     - Raised by
     - Block's action
     - Interface section
   * - ``UNDERRUN``
     - A pass starting on an incomplete pair, or a late row packet.
     - Zero doses for the pass, or the packet dropped.
     - Slot chain and passes, Row packets and slots
   * - ``STREAM_ERROR``
     - A malformed packet, or beats dropped after reset.
     - Beats dropped, and a row that lacks own pixels left incomplete.
     - Stream packets
   * - ``CAL_REFUSED``
     - A calibration packet while ``RUN`` is 1.
     - Packet taken and dropped.
     - Calibration packets
   * - ``STROBE_EARLY``
     - A strobe during a pass.
     - No new pass, the read pair moves.
     - Slot chain and passes
   * - ``WINDOW_CLAMP``
     - A window word W above 254.
     - W taken as 254.
     - Slot chain and passes
   * - ``HALO_ERROR``
     - A short, long, late or overrunning frame.
     - Frame dropped.
     - Halo frames

The flags are sticky until a ``STATUS`` write clears them, and reach the pins within the bounds of the interface specification, section Status flags.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Mode
     - Period
     - Conditions
   * - ``func``
     - 893 ps
     - ``scan_en`` held at 0. Setup at SS (0.63 V, 100 C), hold at SS and FF.
   * - ``shift``
     - 5.0 ns
     - ``scan_en`` held at 1, every flop on its scan input and every clock gate open. Same corners.

Both modes use 27 ps of setup and 8 ps of hold uncertainty and 5% derates, early and late, on cells and nets. The fakeram cells get 10% because their views are typical only. The flow reads the constraints with ``scan_en`` left free, so that repair sees the functional and the shift paths in one session.

``rst_n`` keeps the south input delay that every input has (45% in ``func``, 50% in ``shift``). Its path to the clear pins of the synchronizer flops is bounded at 300 ps beyond that delay, which covers the run to the north edge, and its hold side is dropped because the second stage of each synchronizer absorbs it.

Clock gating
============

The block has seven clock gates, each a ``bmd_clock_gate`` with ``scan_en`` as its test enable.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Gate
     - Flops
     - Enable
   * - Lane group (four, lanes 4g to 4g+3)
     - Lane select and lane registers, stages 3 to 8
     - Valid bit of any stage from 2 to 8, or reset
   * - Decompressor
     - Decompressor stages and pixel buffer
     - Any beat or word held in the unit, or reset
   * - Calibration write
     - Calibration write register
     - A calibration beat taken or a write waiting, or reset
   * - Register set
     - ``CONTROL``, ``WINDOW_*``, ``STATUS``, ``BLANK``
     - A register write or any event that sets a ``STATUS`` bit, or reset

Every enable includes the synchronized reset, because the reset is synchronous and a closed gate would keep its flops from it. Without that term ``RUN`` and ``STATUS`` stay X after power-up and ``RUN`` stays 1 after a reset in mid-traffic (DR-4).

Every enable is the OR of all stage valids of its unit, not of its input valid alone. A lane group gated by its input would close when the last pass cycle enters while six cycles are still in stages 3 to 8, and a pass starting 17 cycles later would find them frozen (DR-5).

Scan
====

Every flop except the four reset synchronizer flops is mapped to ``DFFHQN`` in synthesis and swapped for its scan twin ``SDFH`` after floorplan, then stitched into 8 chains of equal length, within one flop (one ``scan_in`` and one ``scan_out`` pin each). The synchronizer flops stay off the chains because their clear is asynchronous and must follow ``rst_n`` alone.

``SDFH`` has only a QN output and both its D and its SI paths invert, so the function is kept and every stage of a chain inverts. A value shifted through a chain of odd length comes out inverted, and the scan flush test expects that. ``rst_n`` is held high in shift and capture.

The chains are stitched twice. After global placement they follow location only, so that placement and its repair see the scan nets. Once the clock tree is built they are stitched again from the flops' clock leaves (the net at each flop's clock pin):

- The leaves are sorted by the centre of their flops from west to east and cut into eight columns of equal flop count. A leaf that crosses a cut is split across it by location.
- In a column, the leaves of the west half run north by their centre and those of the east half back south, so both ends of a chain lie near the scan pins on the south edge.
- Within a leaf, the flops run from the latest clock arrival at FF to the earliest, so every scan input is fed from a flop on its own leaf whose clock arrives no earlier than its own, except at the first flop of each leaf.

A scan path between two flops on one leaf shares the whole tree but the leaf wire, so the 5% early and late derates on the clock cancel along it. Between two leaves they apply to the branches below the last common buffer. On the stitch by location, 2,697 of the 8,246 scan inputs were fed from another leaf, and those took 3,916 of the 4,406 hold buffers before scan inputs at the tree stage, though their launch clock came on average 2.8 ps after the capture clock. Reordered, 7,949 scan inputs are fed from their own leaf and 289 from another (run 19's record gives the tool's lines).

Clock tree
==========

The clock enters at the middle of the south edge. A buffered trunk on M5, with a wide-wire rule (0.12 um, the kit's next allowed width, at 0.072 um spacing) and no taps, climbs the strip in three stages about 83 um apart. Two hubs hang on it. The south hub sits at the second stage, a quarter of the way up, and the north hub one stage length above the third, at three quarters. Each hub holds the band tap of its half and a driver for the clock gates of that half, and the base tap for the lowest quarter of the south registers hangs on the south hub's wire. No trunk wire carries more than two loads at its far end. The clock gates stay near their registers, and the tree builder works only below the taps and the gates.

A tapped trunk would clock the south port registers about 120 ps before the north ones. At SS a buffered M5 trunk costs about 30 ps of cells and 11 ps of wire per 100 um, and taps 300 um apart put the dose registers about 100 ps from the mean, against 30 ps allowed for port registers (DR-11). The subtrees of the south hub start one stage earlier than the north ones, so each subtree root gets a chain of delay buffers up to the latest root's mean arrival at SS.

The clock network is built in SLVT. Every tree net whose estimate at a load reads over 45 ps at SS is cut in two at the tree stage, the far half driven by a copy of its buffer at the same depth. Routed, nets that run clear slew up to about 10 ps more than that estimate, and nets that detour past the east macros' pins several times more (run 15). Leaf nets are routed as signals, on M2 and M3. Upper nets, whose loads are clock buffers, are estimated a second time with M3's resistance and held to 48 ps at SS there, since their long branches routed on M3 and M4 as much as on M5: in run 41 the two slowest tree-cell inputs, 62.5 and 58.7 ps at TT on the routed database, read 42.8 and 43.0 ps at SS with M5 wires at the tree stage and 51.6 and 58.2 ps with M3 wires. A clock gate's root buffer is not copied, since the gate would then drive the long wire; its loads are shared among new buffers one level below it, each at the centre of at most six, or halfway to a lone load, whose wire would otherwise stay on the root's net (run 43: 54.4 ps with M3 wires to a level buffer 55 um from its root). The timer does not time a new buffer before the loads that it takes over, so the timing graph is built again before each round of cuts; without that, run 38's tree stage cut one leaf down to single registers that still read the whole leaf's 130.6 ps, and piled 40 buffers onto their parent net at 331 ps, which left 386.7 ps at a tree cell input in release 1.3's first layout (run 37).

The tree builder moves each clock gate to the middle of its registers, up to 80 um from where the gate driver was set level with the gates before the tree. Each gate driver therefore moves again along the trunk, level with its gates, once the tree is built; in run 38 the north gate driver moved from 145.5 to 215.9 um, and the worst clock gate input then read 22.9 ps at TT on the tree stage's placement parasitics, where it had read 86.9 ps at SS before the move.

The macro clock pins are taken off the net before the tree is built and hung on the register tree afterwards, next to the registers at their pins.

The placement parasitics of the tree stage miss the detours of a scattered leaf: in run 19, ``clknet_leaf_38`` of the south tap, whose 30 registers lie in four groups up to 47 um apart, read 43.7 ps at SS there, 66.0 ps on the global router's parasitics and 67.0 ps routed. The global router's parasitics are the first that show such a net, so the slow clock nets are mended right after global routing, before detailed routing (``flow/after_global_route.tcl``), with every clock net that has a load over 50 ps at SS on those parasitics. A net whose slow loads include clock buffers or gates takes the trunk's rule, whose M5 wire of 0.12 um is five times the minimum width; a copy of its driver among the slow loads would only move the long wire to the copy's input, as a first trial on run 19 showed (62.2 ps there). A leaf's slow registers move to a copy of its buffer at their centre, driven from the buffer's own input net, so that they keep their depth in the tree. The limit is 6 ps under the routed check's 56 ps, since ``clock_north_tap_net`` read 52.1 ps on the global router's parasitics and 61.5 ps routed in run 19. Run 23 on run 22's tree widened 5 nets and split 6, and routed it read 44.4 ps at the worst register clock pin and 50.9 ps at the worst tree cell input at TT, where run 22 read 64.5 and 58.1 ps. The ECO's clock pass stays, and splits any load that the routed wires still slow past 56 ps, on a net that global routing moved to the trunk's rule too; the nets of the trunk's own buffers are left alone. Slow registers go to a copy of their buffer at their centre as above. A slow clock buffer or gate, or any slow load of a buffer that a clock gate drives, goes to a copy that stands beside the driver, so that the long wire stays below the copy and no clock gate drives it: in run 41 the clock pass put its copy at the load, 55 um from a clock gate's root buffer, and the copy's input then read 68.3 ps at TT.

The ECO routes again only the nets that it changes, beside trunk wires that it keeps. The detailed router spaces a new wire from a kept wire of the trunk's rule by the new wire's width alone (0.024 um on M5), where the kit asks 0.072 um beside a wire of 0.12 um, and sign-off reads the trunk at the kit's spacing for its width: two such spacings failed sign-off in run 19. While the ECO routes, each kept trunk shape of 1 um or more that is wider than its layer's minimum is therefore framed along its long sides by blockages of the minimum width at the minimum spacing, cut clear of every shape already there (``flow/trunk_frames.tcl``); they go before the database is written. Frames that also met the trunk's own vias made the router take up and reroute the trunk in run 20, and the insertion delay rose to 358.9 ps.

Each routing of the ECO runs in an OpenROAD session of its own (``flow/eco_route.tcl``), since the detailed router keeps its own copy of the design for the rest of a session: in run 36 a retry after DRT-1231 and then a full reroute, both in the session of the first routing, ended with the same 86 markers, and the router's checker, run in a new session on the database that they wrote, found none of them. A pin without an access point takes out its net's wire for the next session. Markers left after the changed nets' twelve passes take out the wires of the nets that they name, clock nets included, for one more session, and markers after that take out every signal wire for a full reroute. Markers left by a full reroute stop the flow.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - Insertion delay at SS, flops and macro clock pins
     - 350 ps
   * - Skew at SS, flops and macro clock pins
     - 80 ps
   * - Port registers from the mean arrival, at SS and FF
     - 30 ps
   * - Slew at every clock input at TT, before and after the ECO
     - 56 ps

``make clock-check`` measures all four on the final database, and ``make routed-clock-check`` on the routed database before the ECO. Sign-off's clocks check also covers the port registers, and its slew check the register clock pins at 60 ps.

Power grid
==========

- M1 and M2 rails, M5 vertical and M6 horizontal straps at 5.4 um for each net. Over the macros the M5 straps are at 1.08 um, because a macro's current enters through the crossings of its M4 supply bars with M5.
- Stacked vias from M6 to M8 through landing pads on M7, in ten fixed columns. Those pads are all that we put on M7.
- M8 horizontal straps at 10.8 um and M9 vertical straps at 20.7 um for each net, 1.6 um wide. The supply pins are the eight M9 straps and the grid is fed there.

M8 and M9 have the same sheet resistance as M7 in the kit (0.4 ohm a square), so they do not act as a low-resistance top grid. The drop comes mostly from the M8 run between a point and its nearest M9 strap and from the M6 and M5 paths to the nearest stack. The eight M9 straps keep the M8 run under 10.4 um, and the columns put a stack within about 5 um of any point over the row macros.

Static IR drop is at most 2% per rail, 14 mV at the typical corner's 0.7 V, from the M9 pins down. The chip's grid drop to our pins adds to it.

The macros count 2 mW for each ``fakeram7_128x64`` and 5 mW for each ``fakeram7_64x256``, 26 mW in all, with all eight row macros counted as active. That is conservative. In a pass the read pair's four row macros are read every cycle and the filling slot's two macros share one write a cycle. Apart from the halo frames, four words per row, at most six row macros are busy, and on average the load is close to five.

Floorplan
=========

The core is a strip four times as tall as it is wide, because each instance sits between two copies of itself. Its area is

  A = (standard-cell area at synthesis with scan flops + 6,001 um2 of macros) / 0.48

With the planned 50,000 cells at about 0.14 um2 that is 7,000 um2 of cells and some 27,000 um2 of core, about 82 by 330 um. The trial synthesis (run 01) gave 52,541 standard cells, of which 8,065 flops counted at the area of their SDFH twins, so

  A = (7,160.1 + 6,001.4) / 0.48 = 27,419.7 um2

The core is 82.836 by 331.290 um (1,534 sites by 1,227 rows) and the die 84.996 by 335.610 um, with 1.08 um on the long edges and 2.16 um at the south and north for the pins. The outline is frozen at RTL freeze.

Data flows from south to north through four bands.

1. The port band at the south edge holds the stream slice, parser, decompressor, registers, reset synchronizer, pass sequencer, halo buffers and chain registers. The halo and chain pins of both long edges are in this band.
2. The row window band holds the eight row macros in two columns against the long edges, about 93 um tall. The even-word macros stand against the west edge in MY (pins facing east) and the odd-word macros against the east edge in R0 (pins facing west), slot 0 at the south. The channel between them holds write distribution, read addressing, the slot select, and the window register at its north end.
3. The resample band holds the two calibration macros, stacked against the west edge in MY (pins facing east) and about 96 um tall, with their output registers at the pins. The lane column east of them holds the crossbar and the lanes, and the 256-bit window bus runs north through it.
4. The output band at the north edge holds the formatter and the dose port registers.

Macros stay in R0, MY, MX or R180. Their pins are M4 stubs on one vertical edge and M4 runs horizontally, so R90 would turn the stubs across the routing direction. Macros sit on a 2.16 um grid, which puts their pins on the M4 tracks and the macros on the rows at once. Every registered macro input needs hold buffers at FF (see SRAM timing), so a 4.32 um strip beside each pin edge is held at half density during placement.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - ``halo_w_in_*``, ``halo_w_out_*``, ``slot_w_*``, 149 pins at 0.288 um from 4 um above the south corner.
   * - East
     - M4
     - ``halo_e_out_*``, ``halo_e_in_*``, ``slot_e_*`` at the same heights.
   * - South
     - M5
     - Scan, reset, stream and status pins at 0.768 um, ``clk`` at the middle.
   * - North
     - M5
     - ``dose_*`` at 0.768 um, centred.

``halo_w_in_*`` sits at the height of ``halo_e_out_*`` bit for bit, ``halo_w_out_*`` at that of ``halo_e_in_*`` and ``slot_w_*`` at that of ``slot_e_*``. So every east output lands on the neighbour's west input across the 10 um channel. Signals route on M2 to M6. M7 stays free for the chip's routes over the array, apart from the supply via pads, and M8 and M9 carry power.

Budgets
=======

Port budgets
------------

Budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Edge
     - Outside, ``func``
     - Inside
   * - ``halo_*``, ``slot_*``
     - west, east
     - 55% (491 ps), -5% min in
     - 402 ps
   * - ``s_axis_*``, ``status_flags``, scan
     - south
     - 45% (402 ps)
     - 491 ps
   * - ``dose_*``
     - north
     - 55% out (491 ps)
     - 402 ps
   * - All ports, ``shift``
     - 
     - 50% (2.5 ns)
     - 2.5 ns

Inputs are driven by ``BUFx4_ASAP7_75t_R``. Outputs carry 4 fF, the dose port 10 fF.

On a chain hop, 402 ps inside the sending instance and 402 ps inside the receiving one leave 893 - 804 = 89 ps, a tenth of the cycle, for the channel and the clock skew between the two instances.

Chained inputs and skew between instances
-----------------------------------------

The chained inputs have a ``-min`` input delay of -5%, -45 ps, so every chained input is hold-safe for data that changes 45 ps before our mean clock arrival. Without it, the path from the east output flop of instance A to the west input flop of instance B takes about 62 ps at FF against about 28 ps of hold need, which leaves 34 ps for skew and cannot be mended once the macro is frozen (DR-12).

- Hold. The port budget's ``-min`` output delay of 0 lets a chained output change as early as 8 ps after our mean arrival, so the budgets alone keep a neighbour hold-safe for only 45 + 8 = 53 ps of skew. The flow therefore reads the chained outputs with a ``-min`` output delay of -6%, -53.6 ps, in its own mode only, and repairs hold against it, so that no chained output is to change earlier than 61.6 ps after our mean arrival, and the capturing instance may see its clock up to 45 + 53.6 + 8 = 106 ps after the launching one. Sign-off's modes keep the budget's 0, which is the looser bound. Run 39, laid out before this bound, read flat hold down to -2.56 ps at FF with the neighbour's clock 100 ps late: its halo output flops are clocked up to 13 ps before the mean arrival, and their flop and buffer give about 52 ps at FF.
- Setup. Of the 89 ps between the two inside budgets we keep about 14 ps for the channel and as margin, and allow the launching instance's clock to arrive up to 75 ps after the capturing one's.

The two-instance check times two abutted instances flat with the neighbour's clock moved by 100 ps and by 75 ps. The cost is hold buffering on the 149 chained inputs, about 45 ps more at FF than a plain input needs, and on the 149 chained outputs, up to about 35 ps at FF on run 39's database; each takes roughly twice its FF delay out of the 402 ps at SS. Run 41, the first layout with the output bound, passed the check at SS, TT and FF, with flat hold at FF of +30.45 ps or more on every chained net, and its hold buffers rose to 2,310 from run 39's 1,917.

The Liberty views give each input's setup and hold margin as a table over the input's transition, from 5 to 160 ps. A chained input's first cell is often a hold buffer, whose delay grows with the neighbour's slew (about 40 ps at SS), so a margin taken at an ideal transition was up to 12.35 ps off flat timing at SS on run 39's database; with the tables the same database reads within 4.26 ps for setup and 6.42 ps for hold, and run 41's within 4.76 and 6.97 ps.

SRAM timing
-----------

The fakeram views are typical only, with a flat 218 ps from clock to output and 50 ps of setup and hold on every input. Sign-off asks a 10% derate on a typical-only view, so the fakeram cells get 10% early and late, and every figure that rests on these views is an estimate (DR-13).

An ``SDFHx1`` beside a macro pin gives about 49 ps at FF against the 50 ps of hold plus 8 ps of uncertainty, so every registered macro input misses by about 9 ps. There are 1,112 of them (73 on each row macro, 264 on each calibration macro), and each needs one to three hold buffers, 1,100 to 3,300 cells. They are counted in the cell estimate and placed in the half-density strips beside the pin groups.

Hold repair
-----------

Sign-off holds hold at FF to 0 or more, with the 8 ps of hold uncertainty in the constraints. The flow repairs hold twice: at the tree stage, with placement parasitics, to a margin of 13 ps, and in the ECO, on the extracted database, to 10 ps. The ECO's margin covers the reroute after its own repair (a full reroute took the worst endpoint from +5.0 to -0.09 ps in run 12).

The tree stage's margin follows from how hold moves between the tree stage and the extracted database. In a rebuild of release 1.0 at its flow settings (run 19's record, section Hold from the tree to the routed database), the 4,495 endpoints under 20 ps at the tree, that is those near the tree's margin of 15 ps, moved as below at FF, in the flow's constraints (``scan_en`` free):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Class
     - Endpoints
     - Mean (ps)
     - 5th percentile (ps)
     - 1st percentile (ps)
     - Worst (ps)
   * - Scan inputs
     - 3,516
     - -0.14
     - -2.93
     - -7.70
     - -13.43
   * - Macro inputs
     - 539
     - +3.28
     - -3.01
     - -6.24
     - -10.84
   * - Other flops
     - 330
     - +3.28
     - -2.52
     - -5.48
     - -6.52
   * - Chained inputs
     - 58
     - -2.01
     - -6.23
     - -7.08
     - -7.08
   * - Other inputs
     - 52
     - -1.41
     - -4.01
     - -4.74
     - -4.74
   * - All
     - 4,495
     - +0.48
     - -3.08
     - -7.12
     - -13.43

On average hold gains a little from the tree stage to the routed database, and the margin serves only the tail. The tree stage's margin is the ECO's 10 ps plus the 3.1 ps that the 5th percentile of all classes lost, 13 ps, so that about one endpoint in twenty near the margin is left to the ECO, which repairs it on extracted parasitics. By the distribution above that is about 230 endpoints against about 90 at 15 ps (46 fell under 10 ps in the rebuild at 15 ps, none under 0). The chained inputs lose more (6.2 ps at the 5th percentile) and are left to the ECO in a larger share.

Repair takes one hold buffer a call, the one with the most delay per area among the allowed cells. With the platform's barred list that is ``BUFx2``, about 15 ps at FF, and a chained input took chains of up to nine. The kit's hold buffer ``HB4xp67`` gives about 35 ps at FF and 70 ps at SS in 1.4 times the area of ``BUFx2``; it is barred with the platform's other ``xp`` cells, which are barred to ease congestion, but it has two pins across seven tracks like ``BUFx4``. The tree stage therefore repairs hold in two steps: first with ``HB4xp67`` allowed, where the setup slack stays above 20 ps after each buffer, then with the barred list as before, in steps of one ``BUFx2``. The ECO uses the barred list only, and its timing pass repairs setup to 30 ps, 2 ps over release 1.0's +28.0 ps at SS, since only the routed database shows which paths fall short. Its repair counts no wire on the nets that it makes, and their routed wires took back 9.3 ps in run 22. A placement estimate for those nets, with the extracted parasitics kept for the rest, did not help (run 23: 30.16 ps before the reroute, 21.13 ps after), since the loss lay in the routed net of one slew buffer: 73 loads in a box of 9 by 7 um, with 41.4 ps of wire delay to the farthest. After the hold pass and its reroute, the ECO's vt pass therefore repairs setup again to 30 ps on the extracted database where it finds no miss, by changes of threshold voltage alone: the kit's R, L and SL flavours of a cell differ in the LEF only in the threshold layer, so every wire and the SPEF stay as they are and nothing is routed again (run 23: 11 cells, 21.13 to 30.21 ps, hold unchanged at 9.97 ps). Up to run 41 the hold pass made this recovery itself, and only where it found no miss; run 41's hold pass mended 8 hold misses, and setup stayed at +3.37 ps at sign-off. In run 44 the vt pass, after a hold pass that had mended 10 misses, took setup from +6.38 to +30.03 ps by 15 swaps. The hold buffers are left out of it, since the resizer takes ``BUFx4``, whose pins differ, for a flavour of ``HB4xp67``, and swaps that would take hold below zero are not kept. The resizer only chooses the swaps, and ``flow/vt_swaps.tcl`` makes them with odb alone, since the resizer's own swaps took out the wires of every net on a swapped cell (24 nets in run 23, which sign-off's routing check found open). Without the 20 ps guard, ``HB4xp67`` took the worst setup path at the tree from +16.9 to +3.5 ps; with it, setup at the tree is unchanged. The guard rests on placement parasitics: routed, an ``HB4xp67`` that drives a long wire took up to twice its delay at the tree (144.4 ps at SS on run 19's worst setup path), so the guard does not hold after routing.

Sizing
------

``LANES`` is fixed at 16 (DR-10). The window and calibration layout serve one group of 16 lanes per cycle from one 32-pixel window. At 12 lanes a pass would take 22 cycles (a 51 MHz slot rate) and a cycle would hold beamlets from two groups of 16, whose windows lie a window step apart. Each row would then need four words in one cycle from macros that give one, so the 12-lane option is not built.

Cells are counted at the first synthesis. The trial synthesis gave 52,541 standard cells (run 01), within 5% of the planned 50,000, so the planned size stands.

Throughput and latency
----------------------

A pass is 16 cycles, so at 1.12 GHz an instance serves 256 beamlets at a 70 MHz slot rate. A literal row and its header take 253 of the 256 cycles between row steps, which leaves three beats per step for register and null packets. Calibration packets are sent while ``RUN`` is 0.

The sustained workload of the testbench measures the figures below. Sign-off holds them to the bounds.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Design
     - Bound
   * - ``cycles_per_pass``
     - 16
     - 16
   * - ``cal_to_dose_cycles``
     - 10
     - 14
   * - ``chain_hop_cycles``
     - 2
     - 3

The testbench takes the calibration read of pass cycle 0 to be at the edge that ends cycle t+2, so it finds the calibration read to dose word latency as the strobe to first dose word latency less 3.

Release 1.2
===========

Release 1.2 adds pass blanking to release 1.1. The chip can then blank all 256 beamlets of an instance for a pass while the strobe chain and the drivers' word framing run on. Release 1.1 can only stop passes (``RUN`` at 0, which sends no words) or write zero gains into 64 calibration entries, which ``RUN`` at 1 refuses.

Release 1.2 was made as a functional ECO on release 1.1's routed database (section Release 1.2 ECO). From release 1.3 on, ``BLANK`` is part of the sources, and each release is laid out by a new run.

Pass blanking
-------------

Register address 7 becomes ``BLANK``, bit 0, reset 0. Bits 7:1 are written as zero and ignored, and addresses 8 to 15 stay reserved and set ``STREAM_ERROR``. The interface specification, sections Registers and Slot chain and passes, gives what is seen at the ports.

- A strobe samples ``BLANK`` with ``RUN`` and the halo enables, once, in the cycle in which it starts a pass. A write never changes a pass that has started.
- A pass that starts with ``BLANK`` at 1 runs as any pass does. It reads its pair and its calibration entries and sends 16 dose words with ``dose_valid`` and ``dose_first`` as usual, but every word is zero.
- ``BLANK`` sets no flag. ``UNDERRUN`` is set as before when the pair is incomplete.

The logic is two flops and a few gates.

- ``bmd_parser`` takes a register write for addresses 0 to 7 (``header_address[3]`` at 0) and sets ``STREAM_ERROR`` for 8 to 15. Both decodes are simpler than release 1.1's ``< 7``, which matters because they sit beside the worst ``func`` setup path (``u_parser.row_number[1]`` to the register clock gate's enable, +30.2 ps in run 24).
- ``bmd_regs`` holds ``BLANK`` in one flop on the register set's gated clock. That gate's enable already takes every register write and the synchronized reset.
- ``bmd_slot_chain`` loads ``BLANK`` into ``blank_q`` at ``start``, as it loads ``halo_w_q``. The flop is ORed with ``!pair_ready`` wherever the pass's zero decision is made (``zero_q``, the stage-1 entry of ``zero_pipe`` and ``pass_zero``), and it does not enter ``underrun_event``.

No port, macro, clock gate or constraint changes.

We give ``BLANK`` a new address rather than a spare ``CONTROL`` bit (DR-23). Release 1.1 ignores ``CONTROL`` bits 7:3 (its model keeps ``data & 7``). A 1.1 stream that writes ``CONTROL`` = 0x0F to mean all on runs normal passes on 1.1, but with ``BLANK`` in bit 3 every pass on 1.2 would send 16 zero words with ``dose_valid`` set and no flag, so nothing would be exposed and nothing would report it. An error-free 1.1 stream never writes address 7, so it behaves on 1.2 as on 1.1, and a 1.2 stream sent to a 1.1 block sets ``STREAM_ERROR``. The locked testbench writes the reserved address 9 and never 7.

Release 1.2 ECO
===============

Release 1.2 was a script on release 1.1's final database as ``make`` rebuilt it. ``eco/`` holds the script, the patch of the RTL, model, testbench and cases, the derivation of the netlist change, the probes and the ECO's sign-off configuration ``eco/jabugo_bmd_blank.toml`` (``jabugo_bmd-blank``, with a ``[frozen]`` table against release 1.1's database). They are not part of the build or of CI from release 1.3 on, and they run at commit e67eba1 (``make eco-blank``, ``make eco-clear-probe``, ``make eco-fault``), where ``signoff/`` and the Makefile still name them.

The ECO added 25 cells, removed 5 and moved none, and kept the LEF abstract. It rerouted 127 nets, 58 of them outside the change, against a plan that kept every other net's wires. The fourth probe (run 33) placed the new cells clear of kept M2 wires and rerouted none outside the change, but it never entered a release. Runs 27, 29, 32 and 33 record the figures.

Release 1.3
===========

Release 1.3 repairs four faults of the stream port in the RTL of releases 1.1 and 1.2, and adds nothing else.

- A reset in the cycles after a calibration packet's last beat could drop the last entry's write, or leave an unresolved write enable at the macro. The write now goes through a pending write and macro pin registers without reset (section Access rules).
- A packet behind a row's last beat, a calibration packet's waiting write or a short row's header was acknowledged into the skid entry and took effect up to 16 cycles late. The tail register, the calibration close and the short-row close keep it out (sections Units and Row packets and the decompressor rate).
- Every header cost the stream two cycles, so a literal row with three one-beat packets took 260 cycles against a 256-cycle row step. The parser now takes the beat behind a header in the cycle of its decision, and decides from registered slot and queue checks.
- A late run-coded row was decoded at the word rate. Its beats now pass the decompressor at one a cycle for the length check only.

The stated figures stay: 16 cycles a pass, 10 cycles from calibration read to dose word, 13 from strobe to first dose word, a chain hop of 2, and one beat a cycle on the stream. The block is laid out again by a new run from the sources with release 1.1's floorplan, pins and flow scripts, and its LEF abstract must equal release 1.1's. The testbench runs ``cal_reset``, ``behind``, ``pace`` and ``late_drop`` hold the four repairs, and each fails on release 1.2's RTL.
