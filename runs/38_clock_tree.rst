Clock tree of release 1.3: run 38
=================================

Run 38 finds why release 1.3's clock tree failed in run 37, and mends it at the tree stage. It ran the flow of fae8eba from synthesis on a new machine, whose build folders had been lost, in a clean clone with eight threads (09:20 to 09:41: synthesis, floorplan, placement, the tree stage and global routing). Detailed routing was stopped once the tree stage's log was read, and the tree stage was then run again from the same placed database, once for each trial below (about four minutes each). The trials' figures are from placement parasitics, except where global routing is named.

The tree stage at fae8eba
-------------------------

``flow/after_cts.tcl`` cuts each tree net whose worst load reads over 45 ps at SS in two, for up to six rounds. At fae8eba it did not converge::

   [INFO FLW-0925] Round 0: 17 tree nets over 45 ps at a load.
   [INFO FLW-0925] Round 1: 16 tree nets over 45 ps at a load.
   [INFO FLW-0925] Round 2: 22 tree nets over 45 ps at a load.
   [INFO FLW-0925] Round 3: 38 tree nets over 45 ps at a load.
   [INFO FLW-0925] Round 4: 54 tree nets over 45 ps at a load.
   [INFO FLW-0925] Round 5: 56 tree nets over 45 ps at a load.
   [INFO FLW-0930] 63 clock nets over 45 ps at a load after the splits.

It made 100 cuts. The far half of ``clknet_leaf_4_clock_north_tap_net``, 15 registers, read 130.6 ps at its worst load, and so did its far half of 7, of 3 and of 1: ``clock_cut_net_61`` read 130.6 ps at its only register. Each cut hangs a copy of the driver on the driver's input net, so ``clknet_1_0__leaf_clock_north_tap_net`` ended with 40 buffers over 187 um, and read 331.5 ps at them. Read again in a new session, the single register of ``clock_cut_net_61`` read 24.7 ps, and its buffer's input 149.9 ps. These are the slow tree inputs of run 37 (386.7 ps at ``clock_cut_66/A``, routed at TT), and its late registers behind them.

Cause and trials
----------------

A print of each slow net's worst load and of its driver's output slew in the rounds showed the new buffers' outputs at 0 ps: the timer had not timed the new buffers, and the loads that they took over kept the slews of their old net.

- ``sta::delays_invalid`` after the parasitics estimate of each round: the same 100 cuts.
- ``sta::find_delays`` there instead: the same 100 cuts.
- Reading the new buffer's own pins before its loads (one trial, on ``clock_cut_14``): its loads read 28.0 ps. Reading each driver's pins before its loads in every round did not, and gave the same 100 cuts.
- ``sta::network_changed_non_sdc`` after the estimate: every slew read as if there were no wires, and no net was cut.
- ``sta::network_changed_non_sdc`` before the estimate, so that the timing graph is built again before the parasitics of the round: rounds of 17, 7, 3, 2 and 0 nets, 27 cuts and 2 level groups. This is in the flow from 1c6eee7.

The same print showed the second fault. The tree builder had moved each clock gate to the middle of its registers: ``u_gate_lanes[2].u_gate.u_icg`` stood at 152.0 um up after placement and at 228.7 um when the tree stage's hook began. ``flow/clock_trunk.tcl`` sets each gate driver level with its gates before the tree is built, so ``clock_north_gates`` stood at 145.5 um and drove its five loads, 194 to 229 um up, over 61 um of wire: 86.9 ps at SS at the worst of them. From 1c6eee7 the hook moves each gate driver level with its gates again, once the tree is built (``FLW-0916``): ``clock_north_gates`` from 145.5 to 215.9 um and ``clock_south_gates`` from 83.2 to 75.5 um.

Tree stage with both mends
--------------------------

``make clock-check`` on the tree stage's database, with placement parasitics::

   PASS insertion delay 311.8 ps (limit 350)
   PASS skew 52.1 ps, 259.7 to 311.8 (limit 80)
   PASS 224 port registers, farthest -13.5 ps from the mean at SS (limit 30)
   PASS 224 port registers, farthest +13.5 ps from the mean at FF (limit 30)
   PASS register clock inputs at TT: worst 41.4 ps, 0 over 56 ps
   PASS macro clock inputs at TT: worst 16.1 ps, 0 over 56 ps
   PASS clock gate clock inputs at TT: worst 22.9 ps at u_gate_lanes[2].u_gate.u_icg/CLK, 0 over 56 ps
   PASS tree cell clock inputs at TT: worst 49.0 ps at clock_trunk_2/A, 0 over 56 ps

The tree stage's own report read setup +4.77 ps and hold +12.84 ps after its repair, against +15.93 and +13.04 ps in run 36. Global routing then had no overflow (494,299 um), found 5 clock nets with loads over 50 ps at SS, moved 2 of them to the trunk rule and split 3, and its report after the splits read 2 nets with 7 loads over 50 ps. The nets were not named, and that report is read in the same session as the splits.

Not run: detailed routing, the ECO and sign-off on this tree. Run 39 is the release run at 1c6eee7.
