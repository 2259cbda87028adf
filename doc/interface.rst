=========================
jabugo-bmd interface
=========================

``jabugo_bmd`` takes a run-length-coded bitmap and configuration packets on a 64-bit stream, keeps four decoded rows in SRAM, resamples them at each beamlet's calibrated position and sends one 64-bit word of sixteen 4-bit doses per cycle to the blanker drivers. Sixteen instances sit side by side. Each instance serves 256 beamlets and exchanges halo words and a slot strobe with its west and east neighbours.

This document states what is seen at the ports and registers. It is written so that a testbench can be built from it alone.

Conventions
===========

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``. A signal is *in cycle t* when it is stable before the rising edge that ends cycle t, and that edge samples it. A beat is *accepted* in cycle t when ``s_axis_tvalid`` and ``s_axis_tready`` are both 1 in cycle t. Row numbers are 16 bits and compare modulo 65,536: row m is *above* row n when (m - n) mod 65,536 lies between 1 and 32,767.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - south
     - Clock, 1.12 GHz in functional mode, 200 MHz in scan shift.
   * - ``rst_n``
     - in
     - south
     - Asynchronous reset, active low.
   * - ``s_axis_tdata[63:0]``
     - in
     - south
     - Stream data.
   * - ``s_axis_tvalid``
     - in
     - south
     - Stream beat valid.
   * - ``s_axis_tlast``
     - in
     - south
     - Last beat of a packet.
   * - ``s_axis_tready``
     - out
     - south
     - The block takes the beat. Driven from a register, and 0 in reset.
   * - ``status_flags[6:0]``
     - out
     - south
     - Sticky error flags and ``ROWS_READY`` (see Status flags).
   * - ``scan_en``
     - in
     - south
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in[7:0]``
     - in
     - south
     - Scan chain inputs. Not used in functional mode.
   * - ``scan_out[7:0]``
     - out
     - south
     - Scan chain outputs. Their value in functional mode is not specified.
   * - ``halo_w_in_valid``, ``halo_w_in_data[63:0]``
     - in
     - west
     - Halo frames from the west neighbour (its words 252 and 253).
   * - ``halo_w_out_valid``, ``halo_w_out_data[63:0]``
     - out
     - west
     - Halo frames to the west neighbour (our words 2 and 3).
   * - ``slot_w_strobe``, ``slot_w_pass[1:0]``, ``slot_w_row[15:0]``
     - in
     - west
     - Slot strobe, pass index and the number of the read pair's lower row, from the west.
   * - ``halo_e_in_valid``, ``halo_e_in_data[63:0]``
     - in
     - east
     - Halo frames from the east neighbour (its words 2 and 3).
   * - ``halo_e_out_valid``, ``halo_e_out_data[63:0]``
     - out
     - east
     - Halo frames to the east neighbour (our words 252 and 253).
   * - ``slot_e_strobe``, ``slot_e_pass[1:0]``, ``slot_e_row[15:0]``
     - out
     - east
     - The west chain inputs, two cycles later.
   * - ``dose_valid``
     - out
     - north
     - A dose word is on ``dose_data``.
   * - ``dose_first``
     - out
     - north
     - First word of a pass.
   * - ``dose_data[63:0]``
     - out
     - north
     - Sixteen doses, lane l in bits 4l+3 to 4l. Zero when ``dose_valid`` is 0.

Every output comes from a register. ``halo_w_out_data`` and ``halo_e_out_data`` are zero when their valid is 0.

Rows and words
==============

A row has 256 words of sixteen 4-bit pixels. Pixel k of a word is bits 4k+3 to 4k.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
     - Source
   * - 0, 1
     - west halo
     - the west neighbour's words 252 and 253 of the same row
   * - 2 to 253
     - own pixels 0 to 4,031, word 2+j holding pixels 16j to 16j+15
     - the stream
   * - 254, 255
     - east halo
     - the east neighbour's words 2 and 3 of the same row

The block holds four row slots. Row n is kept in slot n mod 4. Each slot is *free*, *filling* (a row packet is writing it) or *complete*. A slot that is filling or complete holds one row number. A row is complete when its 252 own words are written and, for each side whose halo enable is 1, its two halo words are written.

Stream packets
==============

A packet is a header beat followed by zero or more payload beats. The beat with ``s_axis_tlast`` = 1 ends it. The header's bits 63 to 60 give its type.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Type
     - Packet
     - Header fields and payload
   * - 0
     - null
     - No fields. Any payload is discarded without a flag.
   * - 1
     - run-coded row
     - Row number n in bits 15:0. Payload: run codes, eight to a beat.
   * - 2
     - literal row
     - Row number n in bits 15:0. Payload: exactly 252 beats, beat j being own word 2+j.
   * - 3
     - calibration
     - First entry address A in bits 5:0. Payload: eight beats per entry.
   * - 4
     - register write
     - Register address in bits 51:48, data in bits 31:0. No payload: the header carries ``s_axis_tlast``.
   * - 5 to 15
     - reserved
     - The packet is dropped and ``STREAM_ERROR`` is set.

Header bits not named above should be zero and are ignored. The block takes one beat a cycle, headers included, except where a section below states a wait.

Run codes
---------

Code k of a beat is bits 8k+7 to 8k, taken from k = 0 upwards. Bits 7:4 of a code are the gray value and bits 3:0 are the run length minus one, so a code gives 1 to 16 pixels. Pixels fill the row from own pixel 0 in order.

- The beat in which the row reaches 4,032 pixels is the last that counts. Codes after the completing code in that beat are padding and are ignored.
- A run that crosses pixel 4,032 is cut at the end of the row, and ``STREAM_ERROR`` is set.
- Beats after the completing beat, up to ``s_axis_tlast``, are dropped and ``STREAM_ERROR`` is set.
- If ``s_axis_tlast`` comes before 4,032 pixels, the row stays incomplete and ``STREAM_ERROR`` is set. A partial last word is not written.

A literal row with fewer than 252 payload beats stays incomplete, and one with more has the extra beats dropped. Both set ``STREAM_ERROR``. This holds for a row that is dropped as late or cut by a step too. A row packet with no payload is a row with fewer beats than needed.

Calibration packets
-------------------

Payload beats 8k to 8k+7 form the entry at address (A + k) mod 64. Outside the wait for a pass, the beats are taken one per cycle, and every entry is written before the next packet takes effect. Beat 8k+j holds lane 2j in bits 31:0 and lane 2j+1 in bits 63:32. A trailing group of fewer than eight beats is dropped and sets ``STREAM_ERROR``. The entry for pass p and pass cycle c is at address 16p + c.

.. list-table::
   :header-rows: 1

   * - Bits of a lane field
     - Field
     - Format
   * - 7:0
     - gain
     - unsigned, 128 is 1.0
   * - 11:8
     - y fraction fy
     - unsigned, sixteenths of a row
   * - 19:12
     - x offset
     - signed two's complement, sixteenths of a pixel
   * - 31:20
     - reserved
     - written as zero, ignored

A calibration packet that arrives while ``RUN`` is 1 is accepted and dropped, and sets ``CAL_REFUSED``. While ``RUN`` is 0 its entries are written. If a pass is in progress when an entry is to be written, the write waits until the pass has ended, which takes at most 16 cycles. Until then the block takes at most one more beat of the packet and no beat of the next packet. An entry whose eighth beat is accepted is written, even if ``rst_n`` falls before the write.

Register writes
---------------

A register packet whose header does not carry ``s_axis_tlast`` writes nothing, its remaining beats are dropped and ``STREAM_ERROR`` is set. A write to a reserved address does nothing and sets ``STREAM_ERROR``.

Packets after reset
-------------------

After a reset the block drops every beat up to and including the first beat that carries ``s_axis_tlast``. If it drops a beat without ``s_axis_tlast``, it sets ``STREAM_ERROR``. The upstream sends a one-beat null packet after each reset, so a reset between packets loses nothing and sets no flag.

Registers
=========

Registers are written by register packets and cannot be read back. The status flags are seen on ``status_flags``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 12 46

   * - Address
     - Register
     - Bits
     - Reset
     - Function
   * - 0
     - ``CONTROL``
     - 2:0
     - 0
     - bit 0 ``RUN``: strobes start passes. Bit 1 ``HALO_W_EN``, bit 2 ``HALO_E_EN``: that side's halo words are awaited and used.
   * - 1 to 4
     - ``WINDOW_BASE[0..3]``
     - 7:0
     - 0
     - First window word of pass 0 to 3.
   * - 5
     - ``WINDOW_STEP``
     - 7:0
     - 0
     - Window words from one pass cycle to the next.
   * - 6
     - ``STATUS``
     - 5:0
     - 0
     - Writing 1 to a bit clears that status flag.
   * - 7
     - ``BLANK``
     - 0
     - 0
     - 1: every dose word of a pass that starts is zero (see Slot chain and passes). Bits 7:1 are written as zero and ignored.
   * - 8 to 15
     - reserved
     -
     -
     - See Register writes.

A register write takes effect when the parser reaches it, in stream order with the other packets. A strobe samples ``RUN``, both halo enables, ``BLANK``, ``WINDOW_BASE[p]`` and ``WINDOW_STEP`` once, so a write never changes a pass that has started.

``BLANK`` is new in release 1.2. Release 1.1 has no register at address 7, so a write there does nothing and sets ``STREAM_ERROR``, as at addresses 8 to 15, and its passes send their doses as usual.

Status flags
============

.. list-table::
   :header-rows: 1
   :widths: 6 16 40 38

   * - Bit
     - Flag
     - Set by
     - Event
   * - 0
     - ``UNDERRUN``
     - A pass that starts with an incomplete row in its read pair. A row packet dropped as late.
     - The strobe that starts the pass. For a late row, the acceptance of its header, or the strobe that makes a waiting header late, or the end of the wait for two earlier rows (section Row packets and slots).
   * - 1
     - ``STREAM_ERROR``
     - A reserved packet type, a row packet of the wrong length or with a run past the row's end, a calibration payload that is not a whole number of entries, a register packet with payload or to a reserved address, beats dropped after reset.
     - The acceptance of the beat that shows the error. For a row packet of the wrong length or with a run past the row's end, the flag is on the pins at the latest in the cycle of the tag words of the row's halo frames.
   * - 2
     - ``CAL_REFUSED``
     - A calibration packet while ``RUN`` is 1.
     - The acceptance of the calibration header.
   * - 3
     - ``STROBE_EARLY``
     - A strobe while a pass is in progress.
     - The strobe.
   * - 4
     - ``WINDOW_CLAMP``
     - A pass cycle whose window word W exceeded 254.
     - The issue of pass cycle c, in cycle t+1+c.
   * - 5
     - ``HALO_ERROR``
     - A halo frame dropped (see Halo frames).
     - For a short frame, the cycle in which valid falls. For a long frame, its fourth valid cycle. For an overrun, the new frame's tag word. For a frame made late while it waits, the strobe that makes it late. For a frame whose row is late already, T+2.
   * - 6
     - ``ROWS_READY``
     - Not sticky: 1 while both slots of the read pair count as complete. Between reset and the first strobe, 1 while slots 0 and 1 hold complete rows, whatever their numbers. It follows the slots and the read pair within 3 cycles.
     -

Flags 0 to 5 stay set until a ``STATUS`` write clears them or a reset. A flag is on the pins at most 8 cycles after its event, except where the table bounds it otherwise. A ``STATUS`` write clears its flags on the pins at most 8 cycles after its acceptance. When an event and a clear of the same flag meet in one cycle, the flag stays set.

Slot chain and passes
=====================

The chain inputs ``slot_w_strobe``, ``slot_w_pass`` and ``slot_w_row`` in cycle t appear on ``slot_e_strobe``, ``slot_e_pass`` and ``slot_e_row`` in cycle t+2, in every cycle and also while the block is in reset. The chain hop is therefore 2 cycles.

``slot_w_row`` = P names the read pair: its lower row is row P, kept in slot h = P mod 4, and its upper row is row P+1, kept in slot (h+1) mod 4. A strobe in cycle t sets the read pair to P. In the same step every slot that is outside the new pair and holds a row, or halo words, numbered at or below P+1 becomes free, and so does a slot that leaves the read pair. A slot that a running pass reads becomes free when the pass ends. After reset the read pair is empty until the first strobe.

A slot of the read pair counts as complete only while it holds its own row (row P in slot h, row P+1 in the other) and that row is complete. A slot that holds any other row counts as incomplete.

A strobe in cycle t starts pass p = ``slot_w_pass`` if ``RUN`` is 1 and no pass is in progress. A pass is in progress from its strobe's cycle t0 until cycle t0+15, so strobes 16 or more cycles apart start back-to-back passes. A strobe in cycles t0+1 to t0+15 starts nothing and sets ``STROBE_EARLY``, but still moves the read pair. The running pass keeps reading the pair that it started with, and those slots are not written until it ends.

For pass cycle c (0 to 15) the window word is W = ``WINDOW_BASE[p]`` + c × ``WINDOW_STEP``, computed without wrap. If W exceeds 254, it is taken as 254 and ``WINDOW_CLAMP`` is set, also in a pass that underruns.

Dose words of a pass started by the strobe in cycle t leave in cycles t+13 to t+28, one per pass cycle, with ``dose_valid`` = 1, and ``dose_first`` = 1 in cycle t+13 only. The calibration entry of pass cycle c is read at the edge that ends cycle t+2+c, so the calibration read to dose word latency is 10 cycles (the dose port register is loaded at the edge that ends cycle t+12+c). The latency is the same in every instance and never stalls.

If either slot of the pair does not count as complete when the strobe starts the pass, every dose word of the pass is zero and ``UNDERRUN`` is set.

If ``BLANK`` is 1 when the strobe starts the pass, the pass runs as any other. It reads its pair and its calibration entries and sends its 16 dose words with ``dose_valid`` and ``dose_first`` in the cycles above, but every dose word is zero. ``BLANK`` sets no flag. ``UNDERRUN`` is set when the pair is incomplete, and ``WINDOW_CLAMP`` when a window word exceeds 254, as in a pass with ``BLANK`` at 0.

Dose arithmetic
===============

Lane l (0 to 15) of pass cycle c serves beamlet 16c + l. Let the window be words W and W+1 of the lower row and of the upper row: window pixel i (0 to 31) is pixel i of word W for i below 16, and pixel i-16 of word W+1 otherwise. Halo words of a side whose enable (as sampled by the strobe) is 0 read as zero.

With gain g, y fraction fy and x offset xoff from the lane's calibration field:

- x = 16(8 + l) + xoff, which lies between 0 and 495
- xi = x >> 4 and fx = x & 15
- a and b are window pixels xi and xi+1 of the lower row, c and d those of the upper row
- v = (16 - fy)((16 - fx)a + fx·b) + fy((16 - fx)c + fx·d), at most 3,840
- P = v × g, at most 979,200
- dose = min(15, (P + 16,384) >> 15)

P is never negative, so adding half before the shift rounds half away from zero. This is the single rounding and the saturation of the packed multiply-accumulate with symmetric rounding and saturation in the reference paper on the V830R/AV, a RISC processor with a 64-bit multimedia coprocessor and its MPEG-2 video decoding (section 2.1, "Multimedia Coprocessor").

Row packets and slots
=====================

A row packet for row n goes to slot s = n mod 4. A header, late or not, waits while two earlier rows are still being decoded. While it waits, the rules are applied again in every cycle.

- Once a strobe has set the read pair P, a row n that is not above P+1 is late, whatever its slot. The packet is accepted and dropped, and ``UNDERRUN`` is set.
- Otherwise, if slot s is in the read pair, is read by a running pass or holds a row, the block stalls the stream until none of these holds.
- Otherwise the packet writes slot s, and the slot is filling with row n. Halo words that the slot keeps for row n stay, and halo words for another row are discarded.

So a source that fell behind has its late rows dropped at the stream's rate, a beat a cycle once the rows ahead are decoded, until it catches up, and a row is never written into a slot where the read pair would take it for the row four later.

If slot s enters the read pair, or a step frees it, while row n is still filling it, the rest of the packet is dropped and the row stays incomplete. Which words were written before the cut depends on the decoding time, so the halo frames of such a row carry the words written by then.

The block takes at most one beat per cycle and writes at most one word per cycle, so a beat of run codes costs one cycle or, when its codes give more than 16 pixels, one cycle per 16 pixels. The encoder must therefore count each payload beat of a run-coded row as the larger of 1 and its pixels divided by 16, and send the row run-coded only if that count is at most 252, and literal otherwise. When the stream never runs empty and the slot is free, a literal row takes the stream for 253 cycles, header included, and a run-coded row that keeps to this rule for at most 256, so the next packet's header is accepted at most that many cycles after this one's, or after the previous row's last word if that comes later. A row packet that ends with its header or its first payload beat is too short, and the block holds ``s_axis_tready`` low after it until its header is decided. Its last word is written within 270 cycles of its header's acceptance, or of the previous row's last word if that comes later.

Halo frames
===========

A halo frame is three words on consecutive cycles with valid = 1: a tag word with the row number n in bits 15:0 and zeros above, then two halo words. Valid is 0 for at least one cycle between frames.

Frames out
----------

For every row packet that the block takes, it sends exactly one frame on each side, in row order.

- West (``halo_w_out``): own words 2 and 3 of row n, sent after both are written.
- East (``halo_e_out``): own words 252 and 253 of row n, sent after both are written.

A word that the row did not provide (a dropped or short packet) is sent as zero, and the frame then goes out after the packet's last beat. For a row packet without errors, the own words of row n count as written for a strobe in any cycle from the east frame's tag word on.

Frames in
---------

A frame from the west is written as words 0 and 1 of row n, and one from the east as words 254 and 255. A frame on a side whose halo enable is 0 is ignored. If a halo enable changes while a frame of its side arrives or waits in the buffer, whether that frame is written, and whether it sets ``HALO_ERROR``, is free. The block buffers one frame per side. A buffered frame is written once slot n mod 4 is outside the read pair, is not read by a running pass, and is free or holds row n. That happens at most 8 cycles after its last word, or after the event that makes the slot so, whichever is later. Its words go into the row macros in cycles when the decompressor writes the other macro of that slot or none of them. A free slot keeps the halo words with their row number n, and row n's packet keeps them when it takes the slot later, so a frame from a neighbour that is a row ahead is not lost. A frame for a free slot that keeps halo words for another row replaces them, and the other side's words in that slot are discarded, both without a flag.

A frame is dropped and ``HALO_ERROR`` is set when:

- valid stays 1 for fewer than three cycles (a short frame) or for more than three (a long frame);
- a strobe has set the read pair P and n is not above P+1 before the frame is written;
- the tag word of a new frame on the same side is on the pins while it still waits. The new frame then takes its place in the buffer.

Halo words that a free slot keeps for row n are discarded, with ``HALO_ERROR``, when a packet for another row takes the slot, and without a flag when a strobe frees the slot.

A frame whose last word is on the pins in cycle T counts for a strobe in cycle t ≥ T + 6. When no frame of the other side waits for that slot and our own east frame of row n left before cycle T (so the decompressor has finished the row), it counts for a strobe in cycle t if and only if t ≥ T + 2.

Neighbour timing
----------------

A row must be complete at the strobe that brings it into the read pair. For a strobe on our west pins in cycle t, the west neighbour sees it in cycle t-2 and the east neighbour in cycle t+2. So the latest frames that always count are:

- from the west neighbour, last word by 4 cycles before its own strobe (t-6);
- from the east neighbour, last word by 8 cycles before its own strobe (t-6).

Reset
=====

``rst_n`` resets this instance alone. It must stay low for at least two rising edges of ``clk``, and longer at power-up in an array (integration notes, section Reset). The synchronizer asserts with ``rst_n`` and releases two edges after ``rst_n`` rises. Let r be the first cycle in which ``rst_n`` is sampled high.

- While ``rst_n`` is low, ``s_axis_tready``, ``halo_w_out_valid``, ``halo_e_out_valid`` and ``dose_valid`` are 0 from the moment it falls, and ``dose_first`` and the output data are 0 from the first edge. No port takes or offers a transfer.
- The block acts normally again from cycle r+1: strobes in cycle r+1 or later are taken, and earlier ones are ignored, halo frames whose tag word is in cycle r+1 or later are received, and ``s_axis_tready`` may be 1 from cycle r+2. Halo words before cycle r+1 are dropped.
- The registers, the status flags and the four slots are cleared, and the read pair is empty. A pass or frame in flight is cut. The calibration table keeps its entries.
- The chain keeps forwarding through reset, so the neighbours and the instances east of us stay in step and pick up the read pair at the next strobe.

A reset in mid-traffic loses the rows that this instance held or was filling, and the passes that use them underrun until new rows arrive. The neighbours see frames cut short (a ``HALO_ERROR`` at their end) and no frames for the rows that we lost.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Decompressor and both halo receivers on one row slot
     - Each macro does one write a cycle. The decompressor goes first, and halo words wait for a cycle in which their macro is free. The order is free, and every word lands, because they write different addresses.
   * - Calibration write against a pass
     - With ``RUN`` at 1 the packet is refused with ``CAL_REFUSED``. With ``RUN`` at 0 the write waits until the pass in progress has ended, and the stream waits as section Calibration packets states.
   * - Register write against the strobe that samples it
     - The strobe samples the registers in the cycle after it is on the pins, and the write takes effect at most 4 cycles after its acceptance, behind a row packet too. Between a write's acceptance and 4 cycles later the order is free, and the pass sees either value whole.
   * - Status flag set and cleared in one cycle
     - The flag stays set.
   * - Strobe during a pass
     - No new pass, ``STROBE_EARLY`` set, and the read pair moves. The running pass finishes on its own pair, and the slots that it reads are neither freed nor written until its last read. A row packet or halo frame for a slot that the strobe frees waits until then.
   * - Row packet against the step that frees its slot
     - The packet waits and starts after the step.
   * - Row header against the step that makes its row late
     - Within 4 cycles of the strobe the order is free: the row is either taken and then cut by the step, or dropped as late with ``UNDERRUN``. Its frames carry zero words where the row gave none.
   * - Halo frame against the strobe that brings its row into the read pair
     - See Frames in: the frame counts when it ends 6 cycles before the strobe, and is dropped with ``HALO_ERROR`` when the row enters the read pair first.
