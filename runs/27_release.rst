Release 1.2: runs 26 and 27
===========================

Release 1.2 adds ``BLANK`` at register address 7 as a functional ECO on release 1.1's final database (specification, sections Release 1.2 and Release 1.2 ECO). Run 26 rebuilt release 1.1 on a new machine and made the ECO in steps while its script was written. Run 27 is ``make signoff`` in one piece from a clean clone at the release commit fbb0764.

Run 26
------

Release 1.1 rebuilt
~~~~~~~~~~~~~~~~~~~

``make handoff`` at 238fac1 with eight threads, on an empty build folder of a new machine, rebuilt release 1.1 from 17:06 to 18:40 (flow, ECO and views). Release 1.1's ECO wrote run 24's lines again::

   [INFO FLW-0934] After repair, before rerouting: setup 30.16 ps, hold 10.17 ps.
   [INFO FLW-0933] 122 of 55769 signal wires taken out for rerouting.
   [INFO FLW-0961] 11 cells to change threshold voltage: setup 21.13 to 30.21 ps, hold 9.97 to 9.97 ps.
   [INFO FLW-0967] 11 cells changed threshold voltage, 55852 signal wires kept.

Function of the patched copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/jabugo_bmd_blank.toml --only lock,design,bench,coverage,mutants`` on the copy that ``make eco-copy`` patches (four threads)::

   PASS  bench        15 of 15 items passed, 39 s
   PASS  coverage     3 of 3 items passed, 39 s
   PASS  mutants      2 of 2 items passed, 120 s
           note: control: set aside by rule, without proof, and redrawn: 103. ...

The three hand mutants of the new RTL that survive the run ``blank`` stay listed in ``signoff/pending`` (``blank_hand_mutants``).

Netlist change and equivalence before the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-change`` gave run 25's change again: 6 register endpoints (``u_regs.blank`` and ``u_slot_chain.blank_q`` new; ``u_regs.status[1]``, ``u_slot_chain.zero_q`` and the two ``zero_pipe`` entries changed), 22 cells and 37 cut points. Run 25 had left open whether sign-off's ``equiv`` decides the cones that the copy's synthesis maps differently from release 1.1's. A configuration in the build folder, equal to ``jabugo_bmd-blank`` but with release 1.1's final database as ``files.odb``, ran ``--only equiv`` in 60 s::

   FAIL  equiv        5 of 6 items passed, 60 s
           fail registers: 4 of 8250 registers' next states differ from the synthesised netlist: u_regs.status[1], u_slot_chain.zero_pipe[0], u_slot_chain.zero_pipe[1], u_slot_chain.zero_q
           note: 2 registers of the synthesised netlist have no partner: u_regs.blank, u_slot_chain.blank_q

Every other register, output and macro input was proved against the copy's netlist, so the copy's synthesis needs no change; the differences are exactly the derived change.

The ECO script
~~~~~~~~~~~~~~

``eco/blank_eco.tcl`` was written in this run and stopped four times on the way; each stop is mended in the script:

- An unnamed register of the copy (``_95820_``) shares its name with a gate of the start database, whose ``CLK`` pin does not exist; the clock search now takes only ``SDFH`` cells.
- The database's written SDC no longer sources sign-off's SDC helper, so ``::clock_arrival::latencies`` was missing; the script sources it as the constraints do.
- With the new flops placed, hold read -24.31 ps at ``u_decompressor.buffer_word[0][279]/SI``, the successor of ``u_slot_chain.blank_q`` in chain 0, whose hold buffers had served a predecessor with a clock 15.5 ps later. ``repair_timing -hold`` added nothing and ended with ``RSZ-0064``. The script now puts an ``HB4xp67`` ahead of each endpoint under 5 ps whose net belongs to the change, and stops on any other.
- A report channel kept open did not last the session (``can not find channel``); each line is now appended on its own.

Two stops of the script were seen to fail on bad change lists, in sessions of their own on a copy of the start database: a cut to a net that does not exist (``FLW-0971 cut _00461_: start net net_missing_4913 not found``) and a changed register that does not exist (``FLW-0971 u_slot_chain.zero_missing$_DFF_P_: no scan register of that name in the start database``). The stops on a moved start cell, on a repair outside the change and on markers left after routing were not seen to fail. The LEF comparison of ``make handoff`` was seen to fail on a copy of the abstract with one pin edge moved by 10 nm.

The ECO
~~~~~~~

``make eco-blank`` at fbb0764's content, with eight threads and nothing else beside it but a four-thread sign-off run, from 19:06 to 19:32::

   copy of the start database, 6_eco_start.odb            19:06.4
   eco/blank_eco.tcl                                       21.8 minutes, detailed routing 16.2
   final report (extraction)                               2.6 minutes
   hold pass of flow/eco.tcl (threshold-voltage choice)    1.0 minute
   flow/vt_swaps.tcl and the GDS                           0.4 minutes
   eco-blank: 1546 s from the copy of the start database to the GDS

The ECO's report (``8_eco_blank.txt``)::

   Start: setup 30.21 ps, hold 9.97 ps, 0 slew and 0 capacitance misses.
   Change: 6 register endpoints, 22 cells, 37 cut points.
   2 new registers, 22 new cells, 4 registers with a new input, 5 start cells removed.
   u_regs.blank$_SDFFE_PN0P_: clock leaf clknet_2_0__leaf_regs_clk of u_regs.status\[5\]$_SDFF_PN0_, 1.03 um away.
   u_slot_chain.blank_q$_DFFE_PP_: clock leaf clknet_leaf_15_clock_base_tap_net of u_halo.rx_second\[0\]\[6\]$_DFFE_PP_, 1.24 um away.
   Scan chains before: 1030 1031 1031 1031 1030 1031 1031 1031.
   u_regs.blank$_SDFFE_PN0P_: scan chain 4 after u_halo.rx_row\[0\]\[24\]$_DFF_P_ (clock 206.8 ps at FF, own 198.9 ps), before u_regs.run$_SDFFE_PN0P_; 0.00 um more scan wire.
   u_slot_chain.blank_q$_DFFE_PP_: scan chain 0 after u_decompressor.buffer_word\[0\]\[516\]$_DFFE_PP_ (clock 220.8 ps at FF, own 205.3 ps), before u_decompressor.buffer_word\[0\]\[279\]$_DFFE_PP_; 38.56 um more scan wire.
   Scan chains after: 1031 1031 1031 1031 1031 1031 1031 1031.
   Placed: setup 30.21 ps, hold -24.31 ps, 0 slew and 0 capacitance misses; 66 changed nets.
   hold -24.31 ps at u_decompressor.buffer_word[0][279]$_DFFE_PP_/SI: eco_blank_hold_0 ahead of it.
   Repaired: setup 30.21 ps, hold 9.41 ps, 0 slew and 0 capacitance misses.
   Cells added: 25; start cells removed: 5; start cells moved: 0.
   Nets to route: 67; wires taken out: 42 of 55852.
   482 clock nets held as fixed, 219 frame blockages around the kept trunk wires.
   Routed: 67 nets of the change and 0 more for pin access; 42 wires taken out in all.

The removed start cells are ``_66945_`` (``OA21x2``), ``_67210_`` and ``_67213_`` (``AO21x1``), ``_67211_`` (``AND2x2``) and ``_67214_`` (``AND3x1``). The new gates sit between 24.3 and 69.4 um up the block and 44.8 to 52.8 um across, beside the register set and the slot chain; the hold buffer sits at the successor's scan input (33.6, 56.2). The detailed router ended with no marker (342, 70, 69, 2, 2, 0). The hold pass then read setup +25.08 ps and hold +9.54 ps on the extracted database, and chose one swap (``_62664_``, ``NAND2x1`` from R to SL) that took setup to +30.55 ps with hold unchanged; ``flow/vt_swaps.tcl`` made it with 55,872 signal wires kept.

The hold buffer of this run was named ``eco_blank_hold_0``. ``make hold-buffers`` counts repair's hold buffers by the name ``hold*``, so it counted run 26's as none and stopped its chain walk there (1,948 and 106, release 1.1's figures). The script now names it ``hold_eco_blank_0``; run 27 is built with that name.

Wires kept and moved
~~~~~~~~~~~~~~~~~~~~

Sign-off's ``frozen`` check counts 127 nets rerouted: the 67 nets whose pins the change alters and 58 more, whose wires the detailed router moved while it mended markers beside the new wires (``eco/eco_image.py`` reads both DEFs: 25 cells added, 67 nets with changed pins, 58 other nets with moved wires). 20 of the 58 are clock nets, among them ``regs_clk``, the lane gates' clocks, the tap nets and the root nets, all held with the fixed wire type as in release 1.1's ECO. The moves are local: on ``regs_clk`` an M2-M3-M4 jog of 0.9 um beside ``u_regs.blank`` became an M2 run. The clock tree's cells, places and sinks are unchanged (``frozen`` ``clock_tree`` with the two new sinks excepted), and ``make clock-check`` reads the same insertion and skew as run 24 within 0.1 ps. This misses the plan's target that every other net keeps its wires; ``signoff/pending`` lists it (``eco_kept_wires``), with attempt 2 below.

.. image:: eco_zoom.png
   :alt: The ECO's cells in red, the nets whose pins changed in blue and the nets that only the router moved in orange, around the register set and slot chain
   :height: 420px

.. image:: eco_block.png
   :alt: The same on the whole block
   :height: 420px

Attempt 2 at kept wires, a probe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-restore-probe`` (``eco/restore_rounds.py`` with ``eco/restore_wires.tcl``, four threads) read run 26's ECO'd database and release 1.1's, found 57 nets outside the change whose wires differ, and gave them their start wires back in rounds, each a session of its own, since the detailed router's checker (``drt::check_drc`` over the box 25 to 65 um across and 15 to 80 um up) reads the design once a session. A first session with nothing given back read 165 markers of the checker on the routed database itself, where the router had ended with none; they stand at the checker's tile edges and every round compares against them.

- Round 1, all 57 given back: 25 new markers on 22 nets, shorts and end-of-line spacings between start wires and the new wires or the new flops' own M2 shapes (``_24010_`` over ``u_regs.blank``, ``_03717_`` and ``_20081_`` over ``u_slot_chain.blank_q``).
- Round 2, those 22 left as routed (12 of them moved nets): 9 new markers, between start wires and the router's wires of the nets kept.
- Round 3, 16 moved nets left as routed: no new marker. The three rounds and the baseline took 4.1 minutes.

The result went through the final report and the GDS as flow variant ``blank_restore``, and sign-off (``--only placement,grid,structure,equiv,frozen,routing,drc,lvs,parasitics,slack,clocks,electrical,power,ir,goals``, four threads) passed every one of those checks but ``goals``, which failed only for the bench figures that the run left out: 88 nets rerouted (127 in run 26), setup +30.9 ps, hold +8.7 ps, 93.84 mW. So 21 nets outside the change keep moved wires instead of 58. The probe is not part of release 1.2's ECO, which run 27 built at fbb0764 before it was written; with it, the ECO of run 26 would have taken about 30 minutes.

Sign-off
~~~~~~~~

``signoff run signoff/jabugo_bmd_blank.toml`` (eight threads, 10.2 minutes) passed every check but ``frozen``, which listed exactly the five removed cells and the two new clock sinks, and ``record``, which had no rows yet. With those names under ``[frozen] except`` and the ECO goals in place, ``--record`` (eight threads) passed and wrote the configuration's 16 rows to ``runs/signoff.csv``::

   PASS  frozen       7 of 7 items passed, 155 s
           note: placement: frozen.except allows 5 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS jabugo_bmd-blank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Goals: ``cells_moved`` 0 (at most 0), ``cells_added`` 25 (32), ``cells_removed`` 5 (5), ``nets_rerouted`` 127 (134), ``setup_slack_ns`` 0.031008 (at least 0.028), ``power_mw`` 93.843 (94.34), ``cell_area_um2`` 7,676.6 (8,131.4). ``cells_resized`` is 1, the swap.

Own checks on run 26
~~~~~~~~~~~~~~~~~~~~

With ``FLOW_VARIANT=blank`` (four threads):

- ``make scan-flush``: eight chains of 1,031 flops, each returning a flushed value inverted; 8,248 flops outside the reset synchronizers on a chain; ``FLUSH PASS``.
- ``make clock-check``: insertion 331.0 ps and skew 41.9 ps at SS (289.1 to 331.0), port registers within 15.2 ps of the mean at SS and 10.5 ps at FF, every clock input at TT within 44.4 ps (registers), 15.9 ps (macros), 20.0 ps (clock gates) and 50.9 ps (tree cells).
- ``make hold-buffers``: 1,948 and 106 (see above on the name).
- ``make slvt-check``: 7.17% of 54,848 standard cells (limit 25%).
- ``make xcheck`` on the patched RTL (``XCHECK_RTL=build/eco/src/rtl``): ``XCHECK PASS``.
- ``make two-instance`` on release 1.2's views: all 149 chained nets pass at SS, TT and FF; the views lie within 8.1 and 9.1 ps (setup and hold) of flat timing at SS, 5.9 and 5.8 ps at TT and 4.3 and 3.8 ps at FF.
- ``make worst-paths``: see the table below.
- ``make handoff-1.1`` and ``make views FLOW_VARIANT=blank`` built and checked both releases' views; the two LEF abstracts are equal.

Run 27
------

``make signoff`` ran in one piece from a fresh clone at fbb0764, with an empty build folder (a link to a new folder under ``/var/cache``) and eight threads, from 20:17 to 22:48, in 2 hours 31 minutes, and exited with status 0: both sign-off runs gave SIGNOFF PASS and every one of our own checks passed. CI ran from another clean clone beside its first ten minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Minutes
   * - Release 1.1: synthesis, floorplan and placement
     - 20:17 to 20:24
     - 6.8
   * - Tree and global routing
     - to 20:31
     - 7.3
   * - Detailed routing (no marker)
     - to 21:05
     - 34.2
   * - Fill, final report and release 1.1's ECO (122 wires, 11 swaps, as in run 24)
     - to 21:33
     - 27.7
   * - ``make eco-change``: patched copy, its synthesis, the start netlist and the derived change
     - to 21:35
     - 1.9
   * - Release 1.2's ECO, from the copy of the start database to the GDS
     - 21:34.8 to 22:01.2
     - 26.4
   * - Views and their checks, release 1.1 then release 1.2, and the LEF comparison
     - to 22:26
     - 25
   * - Sign-off of both releases side by side (eight and four threads)
     - to 22:40
     - 14
   * - Own checks on release 1.2
     - to 22:48
     - 8

The ECO's report equals run 26's line for line but for the hold buffer's name, now ``hold_eco_blank_0``; its detailed router ended with the same markers pass by pass (342, 70, 69, 2, 2, 0) in 17.1 minutes, the hold pass read setup +25.08 ps and chose the same swap (+30.55 ps), and 55,872 signal wires were kept. ``eco/eco_image.py`` on run 27's two DEFs gives the same 25 cells, 67 nets with changed pins and 58 other nets with moved wires, and the same pictures as run 26 byte for byte; ``runs/route.png`` is drawn from run 27's final database.

``make handoff`` built and checked both releases' views and ended with::

   handoff: release 1.2's LEF abstract equals release 1.1's

Release 1.1's sign-off on the rebuilt start database, against run 24's record (four threads)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jabugo_bmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with run 24's figures (setup 0.030215 ns, hold 0.009031 ns, 93.838 mW, 7,674.1 um2). Release 1.2's sign-off, against run 26's record (eight threads, 9.7 minutes)::

   PASS  frozen       7 of 7 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jabugo_bmd-blank: 30 passed; not applicable: antenna, rebuilt, levels, faults

with run 26's figures: setup 0.031008 ns, hold 0.008997 ns, 93.843 mW, 7,676.6 um2, 387,578 um of wire, 53,712 cells at synthesis.

Then, on the same build, ``signoff run signoff/jabugo_bmd_blank.toml --record`` (its own ``--out``, four threads, started beside our own checks, 17.8 minutes) wrote ``runs/signoff.csv`` with run 27's figures, which equal run 26's rows to the last digit written::

   SIGNOFF PASS jabugo_bmd-blank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and ``signoff run signoff/jabugo_bmd_blank.toml --release`` (its own ``--out``, eight threads), with that record in place::

   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jabugo_bmd-blank: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 10.4 minutes, from 22:58 to 23:09.

Own checks on run 27, release 1.2's database:

- ``make scan-flush``: eight chains of 1,031 flops, each returning a flushed value inverted, 8,248 flops on a chain, ``FLUSH PASS``.
- ``make clock-check``: insertion 331.0 ps and skew 41.9 ps at SS, port registers within 15.2 ps of the mean at SS and 10.5 ps at FF, every clock input at TT within 44.4 ps (registers), 15.9 ps (macros), 20.0 ps (clock gates) and 50.9 ps (tree cells).
- ``make hold-buffers``: 1,949 hold buffers, 59 before 59 macro inputs and 107 before 107 scan inputs; the ECO's one buffer now counts.
- ``make worst-paths``: the table below; ``runs/27_worst_paths.txt`` holds the worst ``func`` setup path at SS and hold path at FF in full.
- ``make slvt-check``: 7.17% of 54,848 standard cells (limit 25%).
- ``make two-instance`` on release 1.2's views: all 149 chained nets pass at SS, TT and FF, within 8.1 and 9.1 ps (setup and hold) of flat timing at SS, 5.9 and 5.8 ps at TT, 4.3 and 3.8 ps at FF.
- ``make xcheck`` on the patched RTL: ``XCHECK PASS``.

Worst paths
~~~~~~~~~~~

::

   func SS, reset bound:  u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN         1034.4  970.5   63.9 (MET)
   func SS, setup:        u_gate_regs.u_icg/ENA                                  1068.5 1037.5   31.0 (MET)
   func SS, hold:         u_decompressor.capture_data[32]$_DFFE_PP_/SI            334.7  357.5   22.8 (MET)
   shift SS, reset bound: u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN         3132.6 3068.7   63.9 (MET)
   shift SS, setup:       u_stream_in.skid_data[1]$_DFFE_PP_/D                   5241.3 3141.4 2099.9 (MET)
   shift SS, hold:        u_decompressor.capture_data[32]$_DFFE_PP_/SI            334.7  357.5   22.8 (MET)
   func FF, reset bound:  u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN          930.5  781.8  148.8 (MET)
   func FF, setup:        u_halo.in_data_q[0][2]$_DFF_P_/D                       1045.6  844.1  201.5 (MET)
   func FF, hold:         u_halo.in_data_q[0][66]$_DFF_P_/D                       241.1  250.1    9.0 (MET)
   shift FF, reset bound: u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN         3028.7 2879.9  148.8 (MET)
   shift FF, setup:       u_stream_in.skid_data[1]$_DFFE_PP_/D                   5157.4 2891.5 2265.9 (MET)
   shift FF, hold:        u_lane_select[9].u_select.gain_s2[2]$_DFF_P_/D          232.2  241.8    9.5 (MET)

The worst ``func`` setup path at SS is release 1.1's, from ``u_parser.row_number[1]`` to the register clock gate's enable, at 31.0 ps against run 24's 30.2 ps. None of the listed worst paths ends at a register that the ECO added or changed. The worst ``shift`` hold path at FF is release 1.1's, 0.5 ps lower than in run 24.

Before and after
~~~~~~~~~~~~~~~~

Release 1.1 as run 24 handed it off, and release 1.2 in run 27. Setup, hold, IR drop and power are sign-off's; release 1.1's column comes from run 27's sign-off of the rebuilt start database, whose recorded figures equal run 24's, and its power split from the same instance report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, run 24
     - Release 1.2, run 27
   * - Cells added, removed, moved, resized by the ECO (sign-off's ``frozen``)
     - 
     - 25, 5, 0, 1
   * - Nets rerouted (sign-off), wires taken out (ECO log)
     - 
     - 127, of them 58 outside the change; 42 of 55,852
   * - ECO minutes on eight threads, to the GDS
     - 26.3 (release 1.1's ECO)
     - 26.4 (detailed routing 17.1)
   * - Setup at SS, TT, FF, ``func``
     - +30.2, +142.7, +201.9 ps
     - +31.0, +142.6, +201.5 ps
   * - Hold at SS, TT, FF, ``func``
     - +21.8, +16.8, +9.0 ps
     - +22.8, +17.9, +9.0 ps
   * - Setup at SS and hold at FF, ``shift``
     - +2,099.6 ps, +10.0 ps
     - +2,099.9 ps, +9.5 ps
   * - Insertion and skew at SS (``make clock-check``)
     - 331.0, 42.0 ps
     - 331.0, 41.9 ps
   * - Port registers from the mean, SS and FF
     - 14.9, 10.4 ps
     - 15.2, 10.5 ps
   * - Clock slew at TT, registers and tree cells
     - 44.4, 50.9 ps
     - 44.4, 50.9 ps
   * - Static IR drop, VDD and VSS
     - 1.43%, 1.62%
     - 1.43%, 1.62%
   * - Power on the workload at TT
     - 93.84 mW
     - 93.84 mW (93.843)
   * - of it fakeram cells (typical view), clock network, combinational, sequential
     - 57.85, 10.77, 10.24, 14.98 mW
     - 57.85, 10.77, 10.24, 14.98 mW
   * - Standard-cell area (sign-off)
     - 7,674.14 um2
     - 7,676.56 um2
   * - Cells without fill, taps and macros included
     - 58,426
     - 58,446
   * - Scan chains (``make scan-flush``)
     - 2 of 1,030 and 6 of 1,031 flops
     - 8 of 1,031 flops
   * - Hold buffers, before scan inputs (``make hold-buffers``)
     - 1,948, 106
     - 1,949, 107
   * - Two-instance views against flat timing, setup and hold, SS, TT, FF
     - 8.1 and 9.1, 5.9 and 5.8, 4.3 and 3.8 ps
     - 8.1 and 9.1, 5.9 and 5.8, 4.3 and 3.8 ps
   * - LEF abstract
     - 
     - equal to release 1.1's (``make handoff``)

The ECO's cells add 2.42 um2 of standard-cell area and no power that the figures show at two decimals (the new flops toggle only on writes of address 7 and at strobes). The wire grew by 368 um.
