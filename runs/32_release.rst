Release 1.2 at e67eba1: run 32
==============================

Run 32 is ``make signoff`` in one piece from a clean clone at e67eba1, with an empty build folder (a link to a new folder under ``/var/cache``) and eight threads. Against 0a6941e (run 29), the commit changes only our own checks (run 31). ``make xcheck`` uses the gate model that passes no edge on an unknown enable, and ``make signoff`` and ``make test`` also run ``make eco-mutant-proof``. The RTL, the patch, the constraints and every flow and ECO script are as at 0a6941e.

``make signoff`` ran from 05:29 to 08:07, in 2 hours 38 minutes, and exited with status 0. Its largest process took 23.4 GB. The fault runs of run 30 (four threads each) ran beside it until 06:54, and the ECO began at 06:51.

- Release 1.1's flow and ECO, then release 1.2's ECO in 26.7 minutes (``eco-blank: 1600 s from the copy of the start database to the GDS``), against 23.9 in run 29. Its report and final DEF are the same as run 29's, byte for byte.
- ``handoff: release 1.2's LEF abstract equals release 1.1's``.
- ``SIGNOFF PASS jabugo_bmd-blank: 30 passed; not applicable: antenna, rebuilt, levels, faults``, and ``SIGNOFF PASS jabugo_bmd: 29 passed`` for release 1.1 against its record.
- Our own checks on release 1.2's database: eight chains of 1,031 flops and ``FLUSH PASS``, insertion 331.0 ps and skew 41.9 ps, 1,949 hold buffers with 107 before scan inputs, SLVT share 7.17%, worst paths, 149 chained nets within 10 ps at SS, TT and FF, ``XCHECK PASS`` on the patched RTL and ``mutant proof: 4 of 4 as expected``.

Sign-off's figures equal run 29's: setup 0.031008 ns at SS, hold 0.008997 ns at FF, 93.843 mW, 7,676.56 um2, 387,578 um of wire, 25 cells added, 5 removed, none moved and 127 nets rerouted. Only the bench's RTL simulation time differs.

CI ran from clean clones with an empty ``HOME``. It passed at e67eba1 in 9.9 minutes, beside the release run's first 10 minutes, and at dd6b45c, which adds run 30's fault target, in 9.7 minutes.

On the same build, ``signoff run signoff/jabugo_bmd_blank.toml --record`` (its own ``--out``, four threads, beside the fourth probe at kept wires, 18.1 minutes) gave ``SIGNOFF PASS jabugo_bmd-blank: 29 passed`` and wrote rows equal to those in ``runs/signoff.csv``, so the file is unchanged.

Then ``--release`` on the same build (eight threads, 9.6 minutes) gave ``SIGNOFF PASS jabugo_bmd-blank: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with goals 11 of 11 and record 18 of 18.
