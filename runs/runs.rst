Runs
====

Figures are at SS with 5% OCV and 27 ps of setup uncertainty. Up to record 05 they use ideal clocks and placement parasitics, hold is at FF before any hold repair, and overflow is global placement's estimate (overflowing tiles of M2 to M6). From record 07 on they are the flow's own at the last stage reached, with the clock tree built, hold at SS and FF after repair, the global router's overflow and the detailed router's DRC markers. Area is the flow's design area, macros included. Cells are instances, taps and macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC markers
     - Area (um2)
     - Cells
   * - :doc:`01_trial_synthesis`
     - synthesis
     -
     -
     -
     -
     -
     - 13,161 (with scan)
     - 52,551
   * - :doc:`02_grid_bringup`
     - power grid (failed three times)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`03_first_placement`
     - detailed placement (failed, DPL-0004)
     - -69.61
     - -29,367.65
     - -42.25
     - 586 tiles (0.67%)
     -
     - 13,189
     - 54,522
   * - :doc:`04_placement`
     - detailed placement
     - +9.67
     - 0
     - -44.90
     - 612 tiles (0.70%)
     -
     - 13,261
     - 54,983
   * - :doc:`05_density`
     - detailed placement
     - -40.23
     - -67.33
     - -44.79
     - 1,092 tiles (1.25%)
     -
     - 13,305
     - 55,506
   * - :doc:`06_clock_trunk`
     - clock tree (trials, scratch variant)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`07_route`
     - detailed routing, stopped in the eleventh pass (figures at global routing)
     - -12.66
     - -24.29
     - +7.95
     - 0
     - 6
     - 14,072
     - 64,124
   * - :doc:`08_clean_checkout`
     - detailed placement, ideal clocks (frozen RTL)
     - 0 (worst +46.80)
     - 0
     -
     -
     -
     - 13,258
     -
   * - :doc:`09_trunk_split`
     - clock tree (trials, scratch variant)
     - -17.67
     -
     - +7.65
     -
     -
     -
     -
   * - :doc:`10_frozen_route`
     - GDS, sign-off before the ECO (frozen RTL)
     - -2.31
     - -2.31
     - -6.75
     - 0
     - 0
     - 14,102
     - 64,796
   * - :doc:`11_review_route`
     - GDS, sign-off before the ECO (RTL after DR-15 to DR-19)
     - +4.5
     - 0
     - -1.79
     - 0
     - 0
     - 14,086
     - 63,848
   * - :doc:`12_grid_route`
     - GDS, sign-off before the ECO (denser grid, trunk rule at 0.12 um)
     - -11.49
     -
     - -79.23
     - 0
     - 0
     -
     -
   * - :doc:`12_grid_route`
     - GDS after the two-pass ECO, sign-off
     - +4.59
     - 0
     - -0.09
     - 0
     - 0
     - 14,070
     - 63,581
   * - :doc:`13_clean_signoff`
     - ``make signoff`` from a clean checkout, three-pass ECO, sign-off passes
     - +5.12
     - 0
     - +5.44
     - 0
     - 0
     - 14,119
     - 64,242
   * - :doc:`14_handoff_views`
     - hand-off views of run 13 rebuilt with the new abstract and plain SDC, and checked
     - +5.12
     - 0
     - +5.44
     -
     -
     - 14,119
     - 64,242
   * - :doc:`15_clock_tree`
     - the new tree routed from run 13's placement, no ECO
     -
     -
     - +3.42
     - 0
     - 0
     -
     -
   * - :doc:`16_clean_signoff`
     - ``make signoff`` from a clean checkout, new tree, sign-off fails on 21 slews at FF and the record
     - +27.27
     - 0
     - +3.58
     - 0
     - 0
     - 14,235
     - 65,436
   * - :doc:`17_release`
     - the ECO's hold pass with slew repair on run 16's build, hand-off, sign-off passes
     - +28.01
     - 0
     - +9.72
     - 0
     - 0
     - 14,237
     - 65,467
   * - :doc:`18_release`
     - ``make signoff`` in one piece from a clean checkout at 729d543, sign-off passes, every own check passes, the same figures as run 17
     - +28.01
     - 0
     - +9.72
     - 0
     - 0
     - 14,237
     - 65,467
   * - :doc:`19_release`
     - ``make signoff`` in one piece from a clean checkout at 102d5fb: scan chains by clock leaf, ``HB4xp67`` hold repair, incremental ECO; sign-off fails (``electrical``, ``routing``, ``record``)
     - +16.77
     - 0
     - +9.42
     - 0
     - 0
     - 13,775
     - 58,380
   * - :doc:`22_release`
     - run 20 at c4c7b19, stopped in the ECO (trunk rerouted by the first frames)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`22_release`
     - run 21 at 42e8c8a, stopped in ``make handoff`` (input port buffer written as the port's driver)
     - +20.58
     - 0
     - +9.32
     - 0
     - 0
     -
     -
   * - :doc:`22_release`
     - ``make signoff`` in one piece from a clean checkout at 16656dd, release 1.1: SIGNOFF PASS, ``--record`` and ``--release`` pass; ``make routed-clock-check`` fails
     - +20.71
     - 0
     - +9.32
     - 0
     - 0
     - 13,779
     - 58,434
   * - :doc:`24_release`
     - run 23: the flow of 83f016c from global routing on run 22's tree, its ECO made in steps; sign-off's timing, routing, DRC, power and IR checks pass
     - +30.22
     - 0
     - +9.03
     - 0
     - 0
     - 13,780
     - 58,426
   * - :doc:`24_release`
     - ``make signoff`` in one piece from a clean checkout at 83f016c, release 1.1: SIGNOFF PASS and every own check passes, ``--record`` and ``--release`` pass
     - +30.22
     - 0
     - +9.03
     - 0
     - 0
     - 13,780
     - 58,426
   * - :doc:`25_rebuild`
     - ``make handoff`` and sign-off of release 1.1 on a new machine from e031ec0: SIGNOFF PASS, record within its bounds of run 24
     - +30.22
     - 0
     - +9.03
     - 0
     - 0
     - 13,780
     - 58,426
   * - :doc:`27_release`
     - run 26: release 1.1 rebuilt on a new machine, then release 1.2's ECO on it made in steps; ``jabugo_bmd-blank`` SIGNOFF PASS with ``--record``, every own check passes
     - +31.01
     - 0
     - +9.00
     - 0
     - 0
     - 13,783
     - 58,446
   * - :doc:`27_release`
     - ``make signoff`` in one piece from a clean checkout at fbb0764, release 1.2: SIGNOFF PASS for both configurations and every own check passes
     - +31.01
     - 0
     - +9.00
     - 0
     - 0
     - 13,783
     - 58,446
   * - :doc:`28_special_probe`
     - ``make eco-special-probe``, first form: the change routed with every other net as special wiring, 3 kept nets moved; SIGNOFF FAIL on ``lvs``, ``routing`` and ``drc`` (shorts and corner spacings that the router does not check)
     - +30.33
     - 0
     - +8.44
     - 0
     - 0 (router), 44 (sign-off's routing check)
     - 13,783
     - 58,446
   * - :doc:`28_special_probe`
     - ``jabugo_bmd-blank`` on run 27's database with the bench's write sweep: SIGNOFF PASS
     - +31.01
     - 0
     - +9.00
     - 0
     - 0
     - 13,783
     - 58,446
   * - :doc:`29_release`
     - ``make signoff`` in one piece from a clean checkout at 0a6941e, release 1.2 with the bench's write sweep: SIGNOFF PASS for both configurations and every own check passes
     - +31.01
     - 0
     - +9.00
     - 0
     - 0
     - 13,783
     - 58,446
   * - :doc:`30_eco_stops`
     - ``make eco-fault`` for the faults ``moved``, ``repair`` and ``markers``: release 1.2's ECO stops on each with its ``FLW-0971`` line
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`31_checks`
     - no layout step: ``make xcheck`` with a gate model that passes no edge on an unknown enable, and ``make eco-mutant-proof`` on the patched RTL
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`32_release`
     - ``make signoff`` in one piece from a clean checkout at e67eba1, release 1.2 with the extended own checks: SIGNOFF PASS for both configurations and every own check passes
     - +31.01
     - 0
     - +9.00
     - 0
     - 0
     - 13,783
     - 58,446
   * - :doc:`33_clear_probe`
     - ``make eco-clear-probe``: the new cells placed clear of kept M2 wires, then the moved nets' start wires given back; sign-off's layout checks pass with 72 nets rerouted, none outside the change
     - +30.48
     - 0
     - +9.02
     - 0
     - 0
     - 13,783
     - 58,446
   * - :doc:`34_lef_reference`
     - ``make handoff-1.1`` at e67eba1, stopped in its ECO passes after the LEF abstract of the routed database was written and committed
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`35_stopped`
     - ``make signoff`` at 7922706, stopped in global placement for DR-24
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`36_release`
     - ``make signoff`` at b6deef5, release 1.3: routed with no marker; the ECO's timing pass left 86 markers that a full reroute kept; stopped in the hold pass
     - +5.25 after the ECO's timing pass (-44.47 before it)
     -
     - -18.05 after the timing pass
     - 0
     - 86
     -
     - 54,403 at synthesis
   * - :doc:`37_release`
     - ECO passes, views and sign-off on run 36's routed database: no marker after the ECO, LEF abstract equal; sign-off fails ``port_skew`` (114.77 ps at TT) and ``make clock-check`` fails (insertion 410.2 ps, skew 145.2 ps); the machine restarted before the rest was read
     - +4.52 (flow's final report after the timing pass)
     -
     - +10.04 (hold pass, before its reroute)
     - 0
     - 0
     -
     - 56,289 (``make slvt-check``)
   * - :doc:`38_clock_tree`
     - the flow of fae8eba to global routing, and the tree stage again for each trial: the cuts of the tree stage mended (the timing graph built again each round) and the gate drivers moved level with their gates; ``make clock-check`` passes at the tree stage
     - +4.77 (tree stage)
     -
     - +12.84 (tree stage)
     - 0
     -
     -
     -
   * - :doc:`39_release`
     - ``make signoff`` at 1c6eee7, release 1.3: every clock figure passes, the ECO routed without a marker; SIGNOFF FAIL on ``rtl`` (renamed decompressor arrays) and ``record``; ``make two-instance`` fails
     - +32.9
     -
     - +8.6
     - 0
     - 0
     - 7,739.2
     - 54,393 at synthesis
   * - :doc:`40_release`
     - ``make signoff`` at f695220: stopped in the ECO's clock pass, where the markers' round did not find a net named with brackets (``FLW-0974``)
     - -62.03 before the ECO
     -
     - -0.50 before the ECO
     - 0
     - 2 (ECO clock pass)
     -
     -
   * - :doc:`41_release`
     - ``make signoff`` at d6a9f30 (resumed in the ECO's hold pass): SIGNOFF PASS with ``--record``; ``make two-instance`` passes; ``make clock-check`` fails (a tree cell input at 75.5 ps at TT)
     - +3.4
     -
     - +7.3
     - 0
     - 0
     - 7,730.6
     - 53,862 at synthesis
   * - :doc:`41_release` (run 42)
     - ``make signoff`` at ab87053 beside run 41: the ECO's markers' round routed its clock pass clean; stopped in the timing pass
     - -66.63 before the timing pass
     -
     - -8.48 before the timing pass
     - 0
     - 0 (ECO clock pass, second session)
     -
     -
   * - :doc:`43_tree_trial`
     - tree stage and global routing at 1e5e343 from run 41's placement: no upper net over 48 ps with M3 wires
     - +7.75 after the tree stage
     - 0.00
     - +12.65 after the tree stage
     - 0
     -
     -
     -
   * - :doc:`44_release`
     - ``make signoff`` at 73f35fb: SIGNOFF PASS with ``--record``; every own check passes
     - +30.2
     -
     - +5.7
     - 0
     - 0
     - 7,734.1
     - 53,862 at synthesis
