Top trial on the current RTL and the shared bump lattice (T17)
==============================================================

No top of the current RTL, with ``BIST_STATUS``'s done bit set at the edge
that clears busy and with the bumps of both rails on one 50 um lattice, had
been placed with routed slice views. While east's second ECO pass ran, the
top was built through global routing in a folder of its own, so that the
grid, the tree and the repairs were seen before the top is built on both
final slices. It is not a sign-off build and its database is not the
top's.

Set-up
------

* North's views were its final ones (B9r).
* East's views were written by the slice's view script from east's
  database after its first ECO pass and grid stage (``5_4_eco_grid.odb``,
  with that database's extraction), each corner in a session of its own.
  The top's check that its views come from a final slice database was met
  by a link named ``6_final.odb`` to that database, in the trial's folder
  alone.
* The top's synthesis of the current RTL (35,555 cells) was copied from
  the build; floorplan, grid, bump check, placement, clock tree and global
  route ran from the committed flow with 8 threads.

What it read
------------

The grid stage wrote a bump file equal to ``signoff/rlq_top_bumps.toml``,
and the placement stage's check passed::

    Grid VDD: shapes M9 92
    Grid VSS: shapes M9 93
    Bumps: 44 VDD and 44 VSS, 944 and 920 feed points
    bumps: signoff/rlq_top_bumps.toml matches the power grid

Clock tree and global route (flow's own figures, slow and fast corners)::

    cts: before repair: setup WNS -53.1 ps TNS -1649.1 ps at slow, hold WNS -132.6 ps at slow and -95.4 ps at fast, 47203 cells, 0 hold buffers
    cts: after repair: setup WNS -2.7 ps TNS -12.1 ps at slow, hold WNS -14.1 ps at slow and -10.9 ps at fast, 52231 cells, 4813 hold buffers
    grt: before repair: setup WNS -52.1 ps TNS -2347.2 ps at slow, hold WNS -12.5 ps at slow and -10.1 ps at fast, 52231 cells, 4813 hold buffers
    grt: after repair: setup WNS -3.2 ps TNS -5.9 ps at slow, hold WNS -0.2 ps at slow and -3.6 ps at fast, 53879 cells, 4945 hold buffers

Global routing ended with no overflow (12.9% of the resources used, 960 mm
of wire). T16 had ended its global route at -1.0 ps, also without overflow.
The slices' insertion delays from the views were 244.3 / 152.7 ps (north)
and 258.6 / 163.3 ps (east) at slow / fast. Stage times (seconds): pdn 232,
place 432, cts 781, grt 4,902.

The sign-off's IR check was run on the placed trial database with a
configuration of the trial's own files (``--only ir``) and stopped with
``extraction found no routed net``: its power figure needs extracted wires,
so the drop on the shared lattice can be read only after detailed routing.

Not run or not settled
----------------------

* Detailed routing, the ECO and the sign-off of the trial: a route of the
  top takes about three hours and would not have ended within the session.
* The top's IR drop on the shared lattice is still an estimate (G6).
