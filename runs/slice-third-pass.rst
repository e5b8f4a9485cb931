Slices with the gated counters
==============================

Run B9 takes both slice variants again from synthesis, with the RTL and flow
changes that the first full sign-off called for:

- the group counters gated in two levels, a gate per warp above the
  per-group gates (review row L10);
- the macros' clock buffers hung only on clock gates of the ungated tree,
  since the nearest gate can now be a group gate below a warp gate;
- the hold loop at global route searching with its 5 ps margin in
  picoseconds (row L12);
- the repair constraints giving the macros' clock pins the clock's 28 ps of
  setup uncertainty beside their 16 ps of hold (row L13).

Both variants synthesize to 21,755 cells (21,158 before the gating) and
place on a 135.401 um square, 18,333 um2 at 54% starting utilization, within
the outline goal of 18,000 to 18,450 um2. B7 and B8 were 134.991 um square,
so the top must be built again on B9's views.

===================================== ============================= =================== ============
Stage                                 Setup WNS / TNS at SS         Hold SS / FF        Hold buffers
===================================== ============================= =================== ============
north, clock tree, repaired           -16.3 ps / -0.04 ns           +9.7 / -24.8 ps     2,310
north, global route, repaired         -18.1 ps / -0.14 ns           +11.8 / -3.8 ps     2,636
east, clock tree, repaired            -6.0 ps / -0.06 ns            +6.3 / -19.2 ps     2,191
east, global route, repaired          -33.7 ps / -2.06 ns           +6.2 / -18.1 ps     2,546
===================================== ============================= =================== ============

The global route stage took 15 minutes (north) and 19 minutes (east), against
70 minutes for B5. Its hold loop now works to the 5 ps margin and added 354
and 420 delay cells. The clock tree stage reports::

    cts: 92 gates on the ungated tree for the macro clock buffers

The north variant's detailed route ended clean after eight iterations, on six
threads beside the top's route, in 2 h 19 min with a peak of 13.5 GB::

    violations by iteration   10760  1573  1259  69  15  9  9  0
    route: 0 routing violations after 0 antenna rounds
    [INFO ANT-0002] Found 0 net violations.

On the extracted route the north slice starts its ECO at setup -26.8 ps and
hold -9.1 ps at FF. The repair session then reports::

    eco: before repair: setup WNS -26.8 ps TNS -997.4 ps at slow, hold WNS 12.5 ps at slow and -9.1 ps at fast
    eco: after the second setup repair: setup WNS 1.7 ps TNS 0.0 ps at slow
    eco: after hold repair: setup WNS 1.7 ps TNS 0.0 ps at slow, hold WNS 8.4 ps at slow and 5.5 ps at fast, 3563 hold buffers
    eco: 2887 nets to route in detail, each with guides
    eco: wires taken off 1 nets split on a pin

Setup ends 8.3 ps short of the repair's 10 ps margin, which the routed
wires of B8 took back and more. The incremental detailed route of the
changed nets was running when this record was written, and the threshold
swaps, sign-off and views have not run.

The east variant's detailed route was stopped in its first iteration to keep
memory for the top's route (T11) and has not been run again. Neither variant
has been through the ECO, sign-off or views yet, so B9 has no sign-off
figures, and the top is not yet built on it.
