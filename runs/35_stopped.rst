Release 1.3 at 7922706, stopped: run 35
=======================================

Run 35 was ``make signoff`` from a clean clone at 7922706, the first commit with every repair of release 1.3 and the new build. It was stopped about 10 minutes in, during global placement, because a review of the repaired plan had found DR-24 (a register write behind a one-beat row that waits behind a tail beat took effect 6 cycles after its acceptance). The fix changed ``bmd_stream_in``, so run 35 could not be the release. It reached synthesis and the floorplan, whose figures were not read, and nothing of it is used. Run 36 is the release run of the fixed RTL.
