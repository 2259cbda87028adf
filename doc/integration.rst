============================
jabugo-bmd integration notes
============================

Sixteen instances of ``jabugo_bmd`` sit side by side in one row of the blanker data chip, one per beamlet column group, with a 10 um channel between neighbours. All sixteen are placed in the same orientation (R0). The west and east pins are at matching heights, so each east output lands on the neighbour's west input and the connection is a straight M4 wire across the channel. The port behaviour is given in the interface specification and the design in the jabugo-bmd specification. Measured figures are in the targets table of the README.

Array
=====

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Instance i, east edge
     - Instance i+1, west edge
     - Direction and contents
   * - ``halo_e_out_valid``, ``halo_e_out_data``
     - ``halo_w_in_valid``, ``halo_w_in_data``
     - West to east, halo frames with words 252 and 253 of instance i
   * - ``halo_e_in_valid``, ``halo_e_in_data``
     - ``halo_w_out_valid``, ``halo_w_out_data``
     - East to west, halo frames with words 2 and 3 of instance i+1
   * - ``slot_e_strobe``, ``slot_e_pass``, ``slot_e_row``
     - ``slot_w_strobe``, ``slot_w_pass``, ``slot_w_row``
     - West to east, slot strobe, pass index and the read pair's lower row number

The slot strobe crosses each instance in 2 cycles. Instance i (0 at the west) therefore starts each pass 2i cycles after instance 0, and instance 15 runs 30 cycles behind. Every instance sends its first dose word 13 cycles after the strobe on its own west pins, so the blanker drivers see the same 2-cycle stagger from one column group to the next.

Chain hop and clock skew
========================

Each chained port has 55% of the 893 ps cycle outside the block, which leaves 402 ps inside each end of a hop. Two ends take 804 ps, and 89 ps remain for the channel and the clock skew between the two instances. Skew here means the difference between the mean clock arrivals at the registers of two adjacent instances, that is the chip's skew at their ``clk`` pins plus any spread between the two copies of our tree.

- Hold. The chained inputs are hold-safe for data that changes 45 ps before our mean arrival (a ``-min`` input delay of -5%). The flow repairs hold on every chained output against a bound of 61.6 ps after the instance's own mean arrival (6% of the cycle and the 8 ps of hold uncertainty), so that the capturing instance may be clocked up to 106 ps after the launching one. The two-instance check times that at 100 ps.
- Setup. Of the 89 ps we keep about 14 ps for the channel and as margin, so the launching instance may be clocked up to about 75 ps after the capturing one.

Halo frames cross in both directions, so every instance launches to and captures from both neighbours. In practice adjacent instances must be within 75 ps of each other either way. The two-instance check times two abutted instances flat with the neighbour's clock moved by these amounts.

Outermost instances
===================

The westmost and eastmost instances have no neighbour on one side.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Instance
     - Connection
   * - Westmost
     - ``HALO_W_EN`` = 0 in ``CONTROL``. Tie ``halo_w_in_valid`` and ``halo_w_in_data`` low and leave ``halo_w_out_*`` open. ``slot_w_*`` come from the chip's strobe generator, which must meet the budgets of an instance's east outputs.
   * - Eastmost
     - ``HALO_E_EN`` = 0 in ``CONTROL``. Tie ``halo_e_in_valid`` and ``halo_e_in_data`` low and leave ``halo_e_out_*`` and ``slot_e_*`` open.

With a halo enable at 0 that side's halo words read as zero and are not waited for, and frames arriving on it are ignored.

Upstream duties
===============

Each instance has its own stream. The upstream and the strobe generator must keep the following.

- Send a one-beat null packet after each reset of the instance, so that a reset between packets loses nothing.
- Send the same rows in the same order to every instance, each row once, in row order.
- Choose per row between a run-coded and a literal packet, so that no row takes more than 253 beats with its header. A row goes run-coded only when its decode also fits in 252 cycles, counted as the specification states in section Row packets and the decompressor rate. Every other row goes literal.
- Send row n after the step that moves row n-4 out of the read pair. An earlier packet stalls the stream until then.
- Have the header of row n accepted at least 282 cycles before the instance's own strobe that brings row n into the read pair, and keep the stream going behind it. A row is then written within 270 cycles of its header, and both of its frames end at least 8 cycles before that strobe. The west neighbour needs those 8 cycles, and the east neighbour needs 4 (see the specification, section Neighbour deadlines).
- Space strobes at least 16 cycles apart and keep every window word W at 254 or below.
- Drive the westmost ``slot_w_row`` with the full number of the read pair's lower row, not only its slot. A row at or below the pair's upper row is dropped as late, so a source that fell behind catches up by the rows that it skips.
- After a reset, ``ROWS_READY`` rises once rows 0 and 1 are complete in slots 0 and 1, so the controller can wait for it before the first strobe.
- Send calibration packets only while ``RUN`` is 0. A calibration write waits for at most one pass to finish its reads, and the stream waits with it (interface specification, section Calibration packets).
- Budget one stream cycle for every beat, headers included. A literal row takes 253 cycles, which leaves three one-beat packets per row step of 256 cycles.

Reset
=====

Each instance has its own ``rst_n``, asynchronous and active low. It is synchronized inside, and the rest of the block resets synchronously, so the clock must run while ``rst_n`` is low, for at least two cycles.

- No port of the instance takes or offers a transfer while its ``rst_n`` is low.
- The chain keeps forwarding through a reset, so resetting one instance does not disturb the strobes to the instances east of it.
- The instance loses the rows it held and the row it was filling. Its neighbours get ``HALO_ERROR`` for a frame cut short and underrun on the rows whose frames never came. The array recovers with the next strobe and the next rows taken whole.
- The chain registers have no reset and are unknown after power-up. With the westmost ``slot_w_strobe`` held low and the clock running, the ``slot_e_*`` outputs of instance i are known after 2(i+1) cycles, 32 cycles for the whole row.
- At power-up, hold ``rst_n`` of every instance low for at least 32 cycles with the clock running and the westmost ``slot_w_strobe`` at 0, so that no instance takes a strobe made of the chain's power-up contents.

Clock
=====

``clk`` enters at the middle of the south edge on M5. Inside, the tree is balanced from an untapped trunk to the middle of the strip.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - Insertion delay at SS (0.63 V, 100 C)
     - 350 ps
   * - Skew inside the block
     - 80 ps
   * - Port registers from the mean arrival, SS and FF
     - 30 ps

The chip balances sixteen copies of this tree. Each Liberty view gives the insertion delay at its corner, and the chip balances the ``clk`` pins to it, within the skew between adjacent instances given above. Scan shift uses the same pin at 200 MHz.

Scan
====

- Each instance has 8 chains, with ``scan_in[7:0]``, ``scan_out[7:0]`` and ``scan_en`` on the south edge.
- Shift runs at 200 MHz with 50% of the cycle outside on every port.
- The scan flops have only an inverting output, so every stage of a chain inverts. Pattern generation must follow that, and a chain of odd length returns a flushed value inverted.
- ``scan_en`` also opens every clock gate. It must be held at 0 in functional mode.
- The four reset synchronizer flops (two at the south, two at the dose port) are not on the chains. ``rst_n`` must be held high during shift and capture.
- The order of the flops on a chain follows the clock tree (specification, section Scan) and may change with any rebuild of the layout. Pattern generation must read it from the hand-off netlist, not from an earlier release.

In release 1.1 each instance has 8,246 scan flops in eight chains, chains 0 and 4 of 1,030 flops and the other six of 1,031 (``make scan-flush`` in runs 18 and 19, and 8,246 flops in chains of 1,030 and 1,031 in run 24). A chain of 1,030 returns a flushed value as it went in, and a chain of 1,031 inverted. Release 1.2 adds one flop to chain 0 and one to chain 4, so every chain holds 1,031 flops (8,248 in all) and returns a flushed value inverted. ``make scan-flush`` on release 1.2's netlist counts eight chains of 1,031 flops, each returning a flushed value inverted, 8,248 in all (runs 26 and 27). The new flops are ``u_slot_chain.blank_q`` in chain 0, after ``u_decompressor.buffer_word[0][516]``, and ``u_regs.blank`` in chain 4, after ``u_halo.rx_row[0][24]``.

Power and layers
================

- The supply pins are eight vertical M9 straps, 1.6 um wide, alternately VDD and VSS at 10.35 um, and our grid is fed there. The chip's grid must land on every one of them.
- Static IR drop inside the block is at most 2% per rail, counted from the M9 pins down. The drop of the chip's grid up to our pins adds to ours, so the chip's own share must be budgeted with both levels together.
- Signals route on M2 to M6. M7 is left free for the chip's routes over the array, except the landing pads of our supply vias between M6 and M8. They stand in ten fixed columns, each pad 0.544 um wide, and are the only M7 shapes in the LEF.
- M8 and M9 carry power.

Hand-off views
==============

The views are built from the routed database by ``make handoff`` into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - Full layout of the macro.
   * - LEF abstract
     - Outline, signal pins on M4 (west, east) and M5 (south, north) and supply pins on M9. M1 to M6 are obstructed over the whole block except a cut around each signal pin, M7 only at the via pads (their true rectangles), and M8 at the supply straps.
   * - Liberty
     - Timing views at SS, TT and FF for both modes, each corner written in a session of its own, as a late view (``jabugo_bmd_SS.lib``) and an early view (``jabugo_bmd_SS_early.lib``). Their figures at the macro pins rest on the typical-only fakeram views and are estimates.
   * - Netlist
     - Gate-level Verilog with the scan chains stitched.
   * - SPEF
     - Parasitics of the routed macro.
   * - SDC
     - The block's constraints, arranged by clock and interface, for modes ``func`` and ``shift`` (``jabugo_bmd.sdc``), and the same constraints as plain SDC, one file per mode and corner (``jabugo_bmd_func_SS.sdc``, ``jabugo_bmd_func_FF.sdc``, ``jabugo_bmd_shift_SS.sdc``, ``jabugo_bmd_shift_FF.sdc``).
   * - Pin order
     - The order, layer and pitch of the pins on each edge. West and east match.

Each view is checked by ``make handoff`` before it is handed on. The LEF must match the pin order, obstruct no pin and hold no M7 shape but the via pads of the database. The netlist must link at SS, TT and FF with no cell left without a Liberty view. The GDS must contain only the kit's standard cells, the two fakeram cells (eight ``fakeram7_128x64`` and two ``fakeram7_64x256`` instances), the block's vias and its top cell. The fakeram cells in the GDS are empty, as in the kit, so the memories' own layout must be merged by the chip.

On every chained path of two abutted instances, the Liberty views must agree with flat timing within 10 ps. The results of that check, like every measured figure, stand in the targets table of the README.

Liberty views
-------------

The chip reads one pair of views per corner, in functional mode and in scan shift alike.

.. list-table::
   :header-rows: 1
   :widths: 10 27 33 15 15

   * - Corner
     - ``read_liberty -max``
     - ``read_liberty -min``
     - Insertion, rise (ps)
     - Insertion, fall (ps)
   * - SS
     - ``jabugo_bmd_SS.lib``
     - ``jabugo_bmd_SS_early.lib``
     - 270.9 to 328.8
     - 295.1 to 356.1
   * - TT
     - ``jabugo_bmd_TT.lib``
     - ``jabugo_bmd_TT_early.lib``
     - 219.1 to 268.9
     - 232.2 to 285.9
   * - FF
     - ``jabugo_bmd_FF.lib``
     - ``jabugo_bmd_FF_early.lib``
     - 191.7 to 238.4
     - 196.0 to 250.4

The insertion delays are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``, the same in the late and the early view, read from the views of run 18. Every register and macro is clocked on the rising edge, so the fall figures time no path. In a tool that times each mode and corner as a scene of its own (OpenSTA's ``define_scene`` with ``-liberty_max`` and ``-liberty_min``), the func and shift scenes of a corner name the same two files.

The late and early views differ only in their clock-to-output arcs, which hold the late and the early delay of each output. Both carry the setup and hold margins of every input, as tables over the input's transition from 5 to 160 ps (``constrained_pin_transition``), since the cells behind a chained input slow down with the neighbour's slew. The block's own derates are already in these arcs: 5% on cells and nets, 10% on the fakeram macros, on the clock paths inside the block too. The chip sets no cell derate on ``jabugo_bmd``, only on its own cells and nets. The ``setup_rising`` arc of ``rst_n`` is the plain one, without derates, since that input is bounded by a maximum delay rather than timed to a register. The clock tree arcs are also without derates.

Each view is written in mode ``func`` with the case analysis on ``scan_en`` removed, so it carries the arcs of both modes. ``scan_in`` has its setup and hold checks and ``scan_out`` its clock-to-output arcs in either mode, because the kit's scan flops keep unconditional check arcs on ``SI`` and ``D``. On run 13's netlist, sessions of mode ``func`` and mode ``shift`` give every port the same figures within 0.01 ps at all three corners, with the one exception described below. Both modes hold ``scan_en`` constant, so its setup and hold checks come from the release alone. They serve the switch between shift and capture at the 200 MHz shift clock, and the chip's case analysis (0 in func, 1 in shift) turns them off in the two modes. The figures below come from the views of run 18.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``scan_en`` setup, rise and fall (ps)
     - ``scan_en`` hold, rise and fall (ps)
   * - SS
     - 857.5, 840.5
     - 202.5, 204.1
   * - TT
     - 605.2, 643.3
     - 173.3, 179.6
   * - FF
     - 473.9, 530.4
     - 159.4, 163.5

No separate shift view is written. In a session of mode ``shift``, with ``scan_en`` at 1, OpenSTA switches off the unconditional rising ``CLK`` to ``GCLK`` arc of the kit's clock gate (``ICGx2``, seven in the block) and keeps only a conditional falling arc. The 3,712 registers behind the gates then have no rising clock, and ``scan_out[7]``, which one of them drives, loses its clock-to-output arc. The view generation refuses a view in which an input other than the clock has no setup check or an output has no clock-to-output arc. At SS it refused run 13's base view for ``scan_en``, and a view written in mode ``shift`` for ``scan_en`` and ``scan_out[7]``.

The views are written with OpenSTA's ``write_timing_model`` and then moved to derated figures, since that command leaves derates out and gives every output its late delay, hold checks included. The same sessions also leave out the constraint file's output loads, because OpenSTA keeps the load with which it first reduced a port net's parasitics, and the plain view would count that load twice (5 ps at FF on ``halo_e_out_data[0]``).

LEF abstract
------------

In the abstract, M1 to M6 are one obstruction over the block, with a cut around each signal pin that is the pin grown by the layer's minimum spacing (24 nm on M4 and M5). The chip's router can therefore reach every pin from the edge and finds no other shape of the block in the cut. M7 holds only the 593 via pads of the supply stacks (0.544 by 0.288 um, 92.9 um2 in all), so the chip routes freely over the array on M7 elsewhere. The M8 straps are obstructions. The M9 straps are the ports of ``VDD`` and ``VSS``, together with 40 nm stubs of the M8 straps where they meet the west and east edges.

Plain constraints
-----------------

The block's own SDC sources a Tcl file of our sign-off tool, which measures the clock tree of the routed block, so it cannot be read without that tool. The plain files hold the same constraints for one mode and one corner each, ``jabugo_bmd_MODE_CORNER.sdc`` for ``func`` and ``shift`` at SS and FF. They are written by OpenSTA's ``write_sdc`` in a session that reads the routed block at that corner with its SPEF and the block's SDC in that mode, exactly as sign-off reads it. Times are in ps and loads in fF, as the kit's Liberty gives them. The chip reads the SS files for setup and the FF files for hold.

- The mode is resolved. ``func`` holds ``scan_en`` at 0 and ``shift`` at 1, with the clock at 893 ps and 5 ns.
- Port delays keep their fractions of the period (for example 491.15 ps, 55% of 893 ps) and count from the register whose clock arrival is nearest the tree's mean arrival at that corner, given as ``-reference_pin``. In run 18 that register is ``u_row_window.slot_rows[32]$_DFFE_PP_/CLK`` at SS and ``u_lane_select[6].u_select.gain[7]$_DFF_P_/CLK`` at FF. The mean arrival is therefore not a number in the files.
- The reset bound (``set_max_delay -ignore_clock_latency`` from ``rst_n``) is a number that contains the mean arrival at the file's corner: in run 18, 1,012.631 ps (``func``) and 3,110.781 ps (``shift``) at SS, 916.131 ps and 3,014.281 ps at FF.
- The clock is propagated, since the files describe the routed block.

We time them in OpenSTA with recovery and removal checks and clock-gating checks enabled. The kit's clock gates (``ICG*``) have a conditional falling arc from ``CLK`` to ``GCLK`` beside their unconditional one, and when ``scan_en`` is held at 1 OpenSTA disables the unconditional arc, which is the only rising one. The kit's sequential Liberty must therefore be read without the ``when`` of that falling arc in ``shift`` mode, or the 9,720 endpoints behind clock gates are left unconstrained. We read it that way in every mode, which leaves the ``func`` figures unchanged.

``make handoff`` reads each plain file at its corner with the hand-off netlist, the hand-off SPEF and the kit's Liberty and fakeram views, and fails on any error or warning, on any endpoint that ``check_setup`` reports, or on a worst slack more than 2 ps from the session that reads the block's SDC as sign-off does. With one file per mode written at SS, the FF check of run 17's block read hold 2.25 ps lower than sign-off (+7.472 against +9.720 ps), since the SS reference register is not the one nearest the FF mean, and the check failed. With a file per corner the two agree within 0.001 ps and give sign-off's own figures.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, plain SDC (ps)
     - Setup, sign-off (ps)
     - Hold, plain SDC (ps)
     - Hold, sign-off (ps)
   * - ``func`` SS
     - +28.006
     - +28.006
     - +16.830
     - +16.830
   * - ``func`` FF
     - +140.125
     - +140.125
     - +9.720
     - +9.720
   * - ``shift`` SS
     - +59.484
     - +59.485
     - +16.830
     - +16.830
   * - ``shift`` FF
     - +140.125
     - +140.125
     - +9.720
     - +9.720

The ``shift`` setup figures here are the reset bound's. TT was not timed with the plain files.

Release 1.2
===========

Release 1.2 adds ``BLANK`` at register address 7 (interface specification, sections Registers and Slot chain and passes). A pass that starts while ``BLANK`` is 1 sends its 16 dose words with ``dose_valid`` and ``dose_first`` as usual, but every word is zero, so the chip can blank all 256 beamlets of an instance for a pass while the strobe chain and the drivers' word framing run on. ``BLANK`` sets no flag, and ``UNDERRUN`` is set as before.

Streams of the two releases meet the two blocks as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stream and block
     - Outcome
   * - 1.1 stream, 1.2 block
     - An error-free 1.1 stream never writes address 7, so it behaves exactly as on a 1.1 block. A 1.1 stream that writes address 7, which is an error on 1.1, sets ``BLANK`` from bit 0 instead of ``STREAM_ERROR``.
   * - 1.2 stream, 1.1 block
     - The write to address 7 is dropped and sets ``STREAM_ERROR``. Passes send their normal doses, so the beamlets are exposed where the stream meant to blank them.

Since only a 1.1 block sets ``STREAM_ERROR`` on a write to address 7, a controller that relies on blanking can read ``status_flags`` after its first ``BLANK`` write to find an instance of the older release.

For the chip's layout nothing changes. Release 1.2 has the ports, pins, macros, clock gates and constraints of release 1.1, and its LEF abstract and pin order equal release 1.1's, so the chip's floorplan takes it without change.

Release 1.3
===========

Release 1.3 repairs four faults of the stream port that releases 1.1 and 1.2 share. A calibration entry is no longer lost by a reset right after its packet, a packet behind a run-coded row takes effect within the interface's bounds, every header costs the stream one cycle instead of two, and late rows are dropped at a beat a cycle. Nothing else changes at the ports, and an upstream that keeps the duties above sees the same outcomes, sooner where the bounds allowed it.

The block is laid out again from the repaired sources by a new run, with the floorplan, pins and scripts of release 1.1, and ``make handoff`` fails unless its LEF abstract equals release 1.1's. The chip's floorplan therefore takes it without change, but the GDS, Liberty views, netlist, SPEF and SDC are new, so the chip must take all of them from release 1.3, and pattern generation must read the scan order from its netlist.

Known weaknesses
================

These were written for release 1.1, with run 24's figures, and hold for release 1.3, which is laid out by the same flow, unless a later run is named. The last ones concern release 1.3's repairs.

- The fakerams have a typical view only. Every timing figure at a macro pin, the Liberty views' arcs through the macros, and the macros' share of power are estimates that rest on it, with the 10% derate that the constraints put on those cells.
- Sign-off's equivalence of the RTL and the netlist is no full proof. 4 of 31,979 compare points (the slot row registers) rest on 20,000 random cycles, the comparison holds ``scan_en`` at 0, and the ``scan_out`` ports are not compared. The scan chains are checked by ``make scan-flush`` instead.
- The three SPEF files of the hand-off are one extraction, since the kit has one set of extraction rules.
- Two testbench checks hold the RTL to its own cycle timing where the interface leaves it open, so a design change there can fail them without breaking the interface. The ``arith`` run expects a row that follows a long last beat to have its first payload beats taken with no stall but the one for its header's decision, and the ``halo`` run expects a west frame to be written in the two cycles after it is buffered while the decompressor writes its slot. They catch the two mutants that had survived every draw of the default seed (``place_valid_next`` stuck at 1, ``rx_wrote_odd`` stuck at 0).
- The views' clock tree arcs and the ``rst_n`` setup arc carry no derates.
- Setup keeps 30.2 ps and hold 9.0 ps at sign-off (run 24). Flat timing of two abutted instances reads hold 4 to 6 ps worse than the block alone, and the two-instance check times only the chained nets, so hold inside a block in flat timing of the pair was not compared.
- The SLVT clock network and its extra buffers cost 2.9 mW over run 13's tree.
- ``make signoff`` stops at the first failing stage of ``make handoff``, and a build whose figures move by more than 2% fails sign-off's record check until ``runs/signoff.csv`` is written again, so a clean run passes only on a build that reproduces the recorded one.
- Each call of the detailed router in the ECO does pin access for the whole block and sweeps every tile in its first two passes, whatever it routes. In run 24, 16.7 of the ECO's 26.3 minutes went to routing 122 wires. A routed database with a clock input still over 56 ps at TT would bring back the clock pass and its own routing call (15.4 minutes in run 22), and the ECO would then take over 30 minutes.
- The ECO's timing pass repairs setup to 30 ps, and the routed wires of the nets it makes take part of it back, 30.16 to 21.13 ps in run 24 (30.05 to 20.71 in run 22, without the placement estimate for those nets, which gained nothing measurable and stays). Threshold-voltage swaps alone recover it (11 cells to SL, +30.2 ps at sign-off in run 24). Up to run 41 the hold pass made them, and only where it found no miss: in run 41 the timing pass's routed nets took its +30.71 ps to -8.26 ps, the hold pass found 8 hold misses, repaired setup to +3.14 ps by two swaps before its reroute, and sign-off read +3.37 ps. Since then a vt pass of its own makes them after the hold pass and its reroute. In run 44 the timing pass's routed nets took its +30.16 ps to -2.48 ps, the hold pass mended 10 hold misses and left +6.38 ps after its reroute, and the vt pass took that to +30.03 ps by 15 swaps; sign-off read +30.19 ps. A shortfall that swaps cannot make up, or a miss left by the hold pass, leaves the setup that the reroute left. The resizer chooses the swaps in a session where its own incremental routing has taken out the swapped cells' wires, so the choice rests on the parasitics read before. The flow read 30.21 ps after the swaps and sign-off's own extraction 30.2 ps. The ECO's repair removes no buffer, since merging two routed nets stops the incremental global router (GRT-0703).
- After the clock splits, the global router's parasitics still read 34 loads of 4 clock nets over 50 ps at SS, and read the widened upper nets at the minimum width. Only the routed check holds them (run 24: 44.4 ps at register clock pins and 50.9 ps at a tree cell input at TT). The widened nets and six clock buffers added 0.06 mW of clock power, and detailed routing took 34.2 minutes against run 22's 29.6, with CI beside it for 9 minutes.
- Up to run 41 the ECO's clock pass split only leaf nets and left a slow input on a net that global routing had moved to the trunk rule as it was (``FLW-0941``): in run 41 such an input, a leaf buffer 55 um from its driver, read 62.5 ps at TT on the routed database and 75.5 ps after the ECO, against 56 ps, and the clock pass's own split buffer ``clock_split_0``, placed at its load 55 um from a clock gate's root buffer, read 68.3 ps at its input. The tree stage now also holds upper nets to 48 ps at SS with M3 wires, and the clock pass puts the copy for a slow upper-net load beside the driver. In run 44 the clock pass found no load over 56 ps, and the same leaf buffer's input reads 53.9 ps at TT after the ECO (54.1 ps before it), 2.1 ps under the limit: the tree stage's cut halves a net's loads by position and moves the half whose centre lies farther from the driver, and that buffer fell in the nearer half with two loads beside the driver. The limit is met with little margin, and a routing that detours on that branch, as run 41's did, would take it over. The clock pass remains the repair for such a case; the timing and hold passes split no clock load.
- Every clock gate's root now has a level of buffers below it (run 44), and the insertion delay is 338.9 ps at SS against the clock check's 350 ps, where run 41's was 326.2 ps.
- The flops of a leaf are chained from the latest clock to the earliest, not by location, and the block's wire is 5.2% longer than in release 1.0 (387,210 against 367,970 um in run 24). A probe that chains each leaf by nearest flop cut global routing's wire by 4.3% (459,996 against 480,692 um), with 109 more hold buffers at the tree on four threads against eight. Its routing was not run (run 22's record).
- The ECO frames the trunk's kept wires so that changed nets keep the kit's spacing for the trunk's width. The frames are cut where an existing shape comes nearer than the minimum spacing, so a new wire could still meet the trunk in such a gap, which only sign-off's ``routing`` check would find.
- The scan-input breakdown (``scripts/scan_hold_causes.tcl``) subtracts a hold chain's delay but does not add back the direct wire, so its slack without buffers reads up to a few ps low. The session preamble of the FF timing scripts (``hold_classes.tcl``, ``hold_endpoints.tcl``, ``scan_hold_causes.tcl``, ``worst_paths.tcl``) is repeated in each, and ``hold_endpoints.tcl`` repeats ``hold_classes.tcl``'s classes. ``flow/eco.tcl`` places the buffers of unbuffered input and output ports with two copies of the same seven lines.
- OpenSTA's ``write_sdc`` wrote the derate lines of the two fakeram cells in a different order in runs 17 and 18, so the SS plain SDC files are not the same byte for byte from run to run, though their constraints are.
- The fakeram cells in the GDS are empty, as in the kit. No chip-level router has read the abstract.
- Two hand mutants of ``BLANK``'s RTL survive the bench, because no test can tell them from the RTL: ``blank_q`` loaded in every cycle, and the register decode on address bits 2:0. ``make mutant-proof`` proves each equivalent to the RTL with Yosys's ``equiv_simple`` and ``equiv_induct`` on the flat design (run 31, and again on the sources from release 1.3 on). The proof treats the reset synchronizer's asynchronous flops as synchronous on both sides and takes the macros and clock gates as blackboxes whose pins are compared, and for the first mutant it leaves ``blank_q`` and ``zero_entry`` unmatched, since they differ in cycles where nothing reads them. A third mutant, ``BLANK`` read live at the pair check, is caught by the run ``blank``, and the same proof fails on it at ``pass_zero``.
- A row packet that ends with its header or its first payload beat is always a length error, and the port stays closed after it until the parser has taken its last beat, which costs the stream about 3 cycles even when its slot is free.
- A late row is dropped at a beat a cycle only once the rows ahead of it have left the decompressor. Behind a kept run-coded row its first beats still go at that row's decoding rate, and its last beat waits for that row's last word. The last beat of a late row also loads the decompressor's 640 buffer flops once with data that is never written.
- The parser's state flops reset synchronously from a reset that asserts asynchronously, like every other flop with a reset, so at the asserting edge they can go metastable. A state that resolved bit by bit to ``CAL`` with a beat in front could issue one calibration write that no packet asked for. This was found by reading and was not simulated.
- The unresolved write enable at the calibration macros that an asynchronous reset could cause is removed by structure (macro pin registers without reset), and no simulation can show it either way. The runs ``cal_reset`` and ``behind`` check the outcome of a reset in each of the five cycles after a calibration packet's last beat, idle and behind a pass.
- No bench run measures the header spacing behind a slow run-coded row (DR-25) or a late header that waits behind two rows in flight (DR-26). The run ``pace`` repeats eight row images, so a stale word from a row eight earlier would go unseen in it, and the null packet after each reset of ``behind`` is offered at r+4, so that run does not try an acceptance at r+2.
